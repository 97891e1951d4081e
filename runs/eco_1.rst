First ECO runs for release 1.1
==============================

Release 1.1 is built as an ECO on release 1.0's routed database
(``make eco``, eco/eco.mk). ``make final`` rebuilt release 1.0 first in
this worktree: its final DEF is identical to route-7's. The ECO starts
from the release flow's eco stage, the routed database before fill, so
that the fill is placed once, after the ECO, by the release's finish
script. Its stages are:

============ =====================================================================
Stage        What it does
============ =====================================================================
src          copies rtl/, tb/ and design.json and applies eco/release_1_1.patch
synth        synthesizes the copy with tools/synth.tcl and the release's constraints
diff         finds the changed endpoints and writes the edits (eco/netlist_diff.py),
             proven by the equivalence checker on the layout's netlist with the edits
netlist      applies the edits to the database, places the new cells, stitches new
             registers into the chains, buffers long port nets, routes globally
repair       repairs slew, setup and hold on the global routes, the release's cells
             held in size and place
route        detailed routing of the nets without wires
final        fill, netlist and GDS with flow/finish.tcl and flow/merge_gds.py
============ =====================================================================

Finding the changed endpoints
-----------------------------

The patched RTL is synthesized afresh, and synthesis restructures far
beyond the change, so the endpoints were compared three ways on a
stand-in patch (one changed condition and one new register in the free
stack):

=============================================== ==========================================
Method                                          Endpoints flagged
=============================================== ==========================================
fan-in cones by structure                       13,985 by data, 11,734 by clock gate
signatures (random, biased patterns)            none changed, the new register added
equivalence checker, release against patched    ``u_free_stack/state[0]`` and one point
                                                resting on the new register
signatures, new-register fan-out and checker    2 changed, 1 added (correct, proven)
=============================================== ==========================================

Cones by structure are useless here. Signatures miss changes that only
rare conditions show (a nine-bit threshold behind a state decode), and
alias sparse nets such as address decodes when a cone takes nets from the
layout. The checker finds the differences but stops at the first one in a
register-by-register run. The flow therefore takes signatures for the
first round, proves the layout's netlist with the edits against the
patched netlist, and feeds each difference and its counterexample back
(up to ``ECO_ROUNDS``). Cones of endpoints that the checker lists take
layout nets by structure alone.

The first method compared against the release's synthesized netlist.
The release flow's repairs rebuild logic under the synthesized names
(``remap*`` and rebuilt cells), so two registers of the stand-in ECO came
out different in sign-off's equiv and rtl checks. The diff now reads the
netlist of the routed database itself.

Stand-in patch
--------------

================================ ================ ===================
Figure                           Release 1.0      ECO (stand-in)
================================ ================ ===================
setup, func SS (stage report)    +38.6 ps         +38.9 ps
hold, func FF (stage report)     +11.3 ps         +11.3 ps
setup, func SS (sign-off)        +38.8 ps         +49.6 ps
hold, func FF (sign-off)         +11.1 ps         +11.1 ps
cells added / removed            \-               726 / 12
cells resized / moved            \-               0 / 0
nets rerouted                    \-               2,236
routing violations               0                0
port nets over 25 um             7                0
================================ ================ ===================

Timing at the new placement, on global routes and before repair, was
-124.4 ps setup at SS: release paths into ``u_axi_master`` clock gates
slowed where new cells loaded their nets. Repair on the global routes took
it to +20.2 ps (global-route estimate) with 432 cells, 184 of them for
setup, 171 hold buffers and 65 for slew; the routed database measured
+38.9 ps.

The seven register-port inputs got a buffer beside their pins. The clock
port is now reported apart by scripts/port_nets.py, as the root of the
clock tree, at 50.0 um. ``scan_en`` and ``scan_mode`` run 122.9 um and
129.2 um to their trees and stay exempt.

One whole sign-off of ``signoff/cps_eco.toml`` ran on the stand-in ECO.
It was started by ``make -n signoff``, which runs recipes that call make.
Every check passed but equiv and rtl (the two registers above, on the
database from the first diff method) and record (runs/signoff.csv has
no row for cps_eco). The own checks did not run in it: its sub-makes
only printed their commands. A partial run (lock, frozen, slack,
electrical, routing, antenna) passed on the same database, antenna N/A.

Release 1.1 patch
-----------------

The first version of the release 1.1 patch (bench-5, before the changes of
bench-6 and the free stack's three-bit state) changes six RTL
files and the bench. On it the diff finds 2,407 changed endpoints
(667 by signature, 1,622 because their cones read one of the 40 new
registers, the rest from the checker), one removed register and one
renamed (``supply_wait``, whose inferred kind changed), and copies
7,639 cells. The patched netlist regroups its clock gates: 528 registers
need an enable that no clock gate of the layout has, and take the
free-running clock and a hold multiplexer.

The change did not converge within 24 rounds of the checker: each round
names one register (``held``, ``top_count``, ``pointer_fifo``,
``next_ptr`` and more), mostly registers behind clock gates whose new
behaviour differs only under rare conditions. A second run, in which a
listed gated register takes the hold multiplexer at once and a listed bit
marks its whole array, had not converged after 34 rounds either, and its
change had grown to 13,636 copied cells and 2,136 hold multiplexers
(``u_axi_master`` registers were still being listed). No routed ECO of
the release 1.1 patch exists yet, and ``signoff/cps_eco.toml`` still
holds the stand-in's ``except`` list and goals.

Open items and weaknesses
-------------------------

- The release 1.1 ECO is not built: the change needs more checker rounds
  or a checker run that lists every differing point at once (``search:
  points`` refuses clock gates taken as enables).
- The patch is large for an ECO: about 2,400 endpoints and 7,600 copied
  cells, against 287 cells for the stand-in. A fresh synthesis of the
  patched RTL with the release's floorplan may be the better route.
- The ``except`` list and the goals of ``signoff/cps_eco.toml`` are the
  stand-in's and must be written again from the real patch's figures.
- New registers with hold multiplexers add a gate level on their D paths
  and give up their clock gates, which costs power.
- Repair buffers release nets for slew on global-route estimates (65 on
  the stand-in) that extraction may not need.
- ``make signoff`` for the ECO, the own checks on its layout and
  ``make eco-equivalence`` have not run end to end; the stand-in's
  equivalence job found the two registers above.

Release 1.1, reworked patch, changed points at RTL level
---------------------------------------------------------

The reworked patch keeps the free stack's state at 3 bits with a
separate wait flag (``spill_wait``). The change is now found by
``make eco-points``: release and patched RTL synthesized alike without
clock gates, then checked point by point. That first check names the
registers without partner (1 removed, 41 new) and leaves every other
point undecided (39,529 of them on this patch; a trial that had shown
none undecided did not repeat), so it alone gives no complete list. The
registers without partner are then cut to free inputs of both netlists
(``eco/cut_registers.py``), and the second check decided every point:
3,493 differ. Both checks and both syntheses take about 35 s.

================================================ ====================
Figure                                           Release 1.1 (rework)
================================================ ====================
points that differ at RTL level                  3,493
endpoints changed (with new-register readers)    3,868
new / removed / renamed registers                41 / 1 / 1
cells copied from the patched netlist            15,320
registers on hold multiplexers                   3,336 (231 patched gates)
checker rounds to the proof                      5 of 12 (fallback used)
cells added / swept at the netlist stage         15,382 / 6,875
cells legalized over 12 rows away                5,557 (up to 62.6 um)
global-route overflow                            133,153 (GRT-0232)
================================================ ====================

The wait flag is read by nearly all of the free stack's control, so the
points that rest on new registers did not fall to a few hundred: 3,493
of them differ once the new registers are free. The edits were proven
equal to the patched netlist (round 5, clock gates as enables), but the
netlist stage stopped at global routing with an overflow of 133,153 after
legalization had put 5,557 cells, new ones such as ``eco_s_100254``,
more than 12 rows from where they were wanted (up to 62.6 um). No routed
release 1.1 ECO exists, and the sign-off, the ``except`` list and the
goals of ``signoff/cps_eco.toml`` were not redone.

The hold multiplexers (two cells each, 6,672 cells) cost far more than
copying the 231 patched clock gates with their enable cones would; that
copy, which the flow lacks, is the next step, as is asking whether a
change of this size should be a fresh layout of the patched RTL on the
release floorplan rather than an ECO.

Release 1.1, patch retaken (wait in SPILL_LAST)
-----------------------------------------------

The patch was reworked again: the free stack now waits in ``SPILL_LAST``
with ``spill_wait`` set and keeps release 1.0's state encoding. The same
flow (``make eco ECO_ROUNDS=12``) gave:

================================================ ======================
Figure                                           Release 1.1 (retaken)
================================================ ======================
points that differ at RTL level                  1,425
endpoints changed                                1,440 (1,425 points,
                                                 12 reading a new
                                                 register, 2 from the
                                                 checker, 1 reading the
                                                 removed register)
new / removed / renamed registers                41 / 1 / 1
cells copied from the patched netlist            8,570
registers on hold multiplexers                   1,296
clocks moved                                     1,349
checker rounds to the proof                      2 (fallback used once)
cells added / swept at the netlist stage         8,626 / 3,323
cells legalized over 12 rows away                1,407 (up to 28.0 um)
setup SS / hold FF, global routes, before repair -1,177.7 ps / -171.5 ps
setup SS / hold FF after repair (estimate)       -68.6 ps / +6.5 ps
cells added by repair                            4,613
port nets                                        seven s_axil inputs
                                                 buffered at their pins
================================================ ======================

Repair could not close setup: the worst paths run through release cells
(``u_store_engine/phase`` to ``u_load_engine/held``), which repair holds
in size and place, slowed by the loads of new cells. Detailed routing
started from about 38,700 violations and stood near 15,500 after ten
iterations (7 minutes), no longer falling; it was stopped there, so no
routed ECO of this patch exists either, and no sign-off, partial or
whole, has been run on one.
