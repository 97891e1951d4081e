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

Release 1.1
-----------

Run ``rebuild-1.1``: ``make signoff-1.1`` with the targets of commit
``eb3a5d2``. The release's make built release 1.0 from its frozen RTL and
scripts, applied the ECO to its routed database and ran ``signoff run
signoff/cps_eco.toml`` and its own checks. The sign-off step was killed
by the kernel for want of memory after its frozen check (584 s), when a
sign-off of the grade was started beside it; the make went on with the
own checks and ended with status 1 after 2,690 s, and
``check-release-1.1`` found no report. The sign-off step was then run
again alone in the same extracted tree, on the same build, with the
command that the release's make runs (``signoff run signoff/cps_eco.toml
--out build/eco/signoff/full``)::

  SIGNOFF PASS cps_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``check-release-1.1`` then held it to route-12's verdict and ECO figures::

  release figures: verdict PASS, recorded PASS: ok
  release figures: cells_added 7929, recorded 7929: ok
  release figures: cells_removed 3325, recorded 3325: ok
  release figures: cells_moved 0, recorded 0: ok
  release figures: cells_resized 0, recorded 0: ok
  release figures: nets_rerouted 20462, recorded 20462: ok
  RELEASE FIGURES PASS

Its figures equal route-12's: setup +49.6 ps at SS, hold +8.2 ps at FF,
clock slew 39.8 ps at TT, port skew 19.2 ps, coverage 99.1% of lines and
97.8% of branches, mutants 96.7% (control 100%), and the record check
passed 19 of 19. The ECO's final DEF is the same file as route-12's clean
clone and the working build beside it (sha256 ``1b6b6f32...`` for all
three). Every own check of the commit passed on the rebuilt layout in the
first make: scan shift, four-state reset (RTL and routed netlist from X
and three random starts), layout figures, clock slew, rules, port nets (0
of 1,489 over 25 um), bench figures, the ECO's equivalence jobs
(EQUIVALENT) and the views' read-back (CHECK VIEWS PASS).
