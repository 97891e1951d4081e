Releases 1.0 and 1.1 rebuilt from their commits
===============================================

Main builds the 1 GHz grade, so releases 1.0 and 1.1 are built from their
own commits. ``make signoff-1.0`` and ``make signoff-1.1``
(scripts/rebuild.mk) extract the release's commit with ``git archive``
into build/release-1.0 or build/release-1.1, run its own ``make signoff``
there on 8 threads with none of main's make variables in its environment,
and then hold the result to the release's record. Release 1.0 is commit
``455fa00`` (run route-7). Release 1.1 is commit ``48dc809``, whose
configuration route-12's release bars judged; its ECO's scripts
(eco/eco.mk and the scripts beside it) live in that commit and no longer
in main. Neither build finds a lock folder beside its extracted tree, so
sign-off reports the lock check as not applicable there.

Release 1.0
-----------

Run ``rebuild-1.0``: ``make signoff-1.0`` with the targets that commit
``eb3a5d2`` holds. The release's make built synthesis
to GDS, ran ``signoff run signoff/cps.toml`` and its own checks, and ended
with status 0 after 3,551 s::

  SIGNOFF PASS cps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check of that commit passed on the rebuilt layout: scan shift,
four-state reset, layout figures, clock slew (both modes at three
corners), rules (6 counts zero), bench figures, power feed points, the
three equivalence jobs (EQUIVALENT), the views' read-back (CHECK VIEWS
PASS) and its fault case. The record check passed 19 of 19 against the
commit's runs/signoff.csv, so the figures are route-7's.

The synthesized netlist and the routed DEF equal route-7's byte for byte,
as runs/release_1_0.sha256 holds their digests (``check-release-1.0``)::

  build/cps/synth/cps.v: OK
  build/cps/final/cps.def: OK

``make check-release-fault`` changed one line of the rebuilt DEF with
tests/cases/rebuild_cell_flipped.sed, and the digest comparison refused it
while passing the netlist.

Release 1.0's layout predates the port-net check, which fails on it (seven
register-port inputs 50 um to 60 um from their first buffer, against
25 um); release 1.1's ECO buffered them at their pins. Its commit has no
such check, so its own make signoff does not run it.
