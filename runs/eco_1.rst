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
repair       repairs slew, setup and hold on the global routes; the release's cells
             keep their places, and from the fourth attempt on may be sized in
             place where a pass on the new cells leaves a miss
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

Release 1.1, fourth attempt: copied clock gates, spread placement, repair of release cells
------------------------------------------------------------------------------------------

Same patch (wait in ``SPILL_LAST``), three changes to the flow, each judged
at placement and global route before detailed routing:

1. Copied clock gates in place of hold multiplexers
   (eco/netlist_diff.py, eco/netlist.tcl). A changed or new register whose
   patched clock gate the layout lacks now moves behind a copy of that
   gate (``eco_gate_*``), with its enable and scan-enable cones copied by
   structure. The copy's clock comes from the leaf of the nearest layout
   clock gate on the free-running tree, taken once the copy is placed; it
   drives its registers directly and is sized by their count (x1 up to 4
   registers, x5p33DC above 32). The hold multiplexers and their
   inverters are gone.
2. New cells spread to bins with room (eco/netlist.tcl, ``ECO_BIN_FILL``).
   After the centroid placement, the core is cut into bins of 8 by 8 rows;
   a bin's free area is its area times ``ECO_BIN_FILL`` less the cells that
   stay, padded cells at their padded width. A new cell whose bin is full
   goes to the nearest bin with room (up to 12 bins away), at that bin's
   point nearest its wanted place. ``ECO_BIN_FILL=0`` turns this off.
3. Repair may size release cells (eco/repair.tcl). After the pass on the
   new cells (release cells held, as before), a second slew and setup pass
   may size release cells in place and buffer their nets, with no cell
   moves, rebuilt logic, removed buffers or clones; clock tree cells stay
   held, and release cells stay locked for legalization. A resized release
   cell that grew into another release cell takes its size back. Hold
   repair holds release cells as before.

================================================ ======================= =======================
Figure                                           Attempt 3 (retaken)     Attempt 4
================================================ ======================= =======================
points that differ at RTL level                  1,425                   1,425
endpoints changed                                1,440                   1,440 (same split)
new / removed / renamed registers                41 / 1 / 1              41 / 1 / 1
cells copied from the patched netlist            8,570                   6,032
registers on hold multiplexers                   1,296                   0
registers behind copied clock gates              0                       1,296 (96 gates)
clocks moved to a layout leaf                    1,349                   53
checker rounds to the proof                      2 (fallback once)       2 (fallback once)
cells added / swept at the netlist stage         8,626 / 3,323           6,177 / 3,322
cells legalized over 12 rows away                1,407 (up to 28.0 um)   421 (up to 11.6 um)
global route after the netlist stage             9,939 tracks over the   1,972 gcell edges over
                                                 least held (GRT-1288)   the adjusted capacity
                                                                         by 2,122 tracks, all
                                                                         with free tracks
setup SS / hold FF, global routes, before repair -1,177.7 ps / -171.5 ps -1,044.9 ps / -21.2 ps
setup SS / hold FF after the new-cell pass       \-                      +20.2 ps / -21.2 ps
setup SS / hold FF after repair (estimate)       -68.6 ps / +6.5 ps      +19.2 ps / +10.2 ps
cells added by repair                            4,613                   2,052
release cells resized                            0 (held)                0 (none needed)
global route after repair                        \-                      1,870 edges over the
                                                                         adjusted capacity by
                                                                         1,968 tracks, all with
                                                                         free tracks
detailed routing violations                      38,700, then about      9,077, 4,033, 2,737,
                                                 15,500 after ten        2,008, 1,215, 124, 46,
                                                 iterations (stopped)    3, 4, 0 (routed, 44 s)
setup SS / hold FF, extracted, routed            \-                      +38.9 ps / +10.9 ps
hold SS, extracted, routed                       \-                      +28.3 ps
================================================ ======================= =======================

What each change gained, judged at the netlist stage (global routes,
before repair):

========================================= =========== ================ ============= ===================
Netlist stage                             cells added cells over 12    setup SS      global route: edges
                                                      rows (farthest)                / tracks over the
                                                                                     adjusted capacity
========================================= =========== ================ ============= ===================
attempt 3 (hold multiplexers)             8,619       1,407 (28.0 um)  -1,177.7 ps   see above
copied gates, no spreading                6,177       587 (32.4 um)    -952.4 ps     2,267 / 2,433
copied gates, bins filled to 0.85         6,177       452 (11.4 um)    -1,066.0 ps   2,008 / 2,127
copied gates, bins filled to 0.7          6,177       389 (9.3 um)     -967.0 ps     2,459 / 2,681
copied gates, 0.85 with padded widths     6,177       421 (11.6 um)    -1,044.9 ps   1,972 / 2,122
========================================= =========== ================ ============= ===================

- The copied gates took 2,442 cells off the netlist stage (8,619 to
  6,177; the cells copied from the patched netlist fell from 8,570 to
  6,032), the gate level off 1,296 D paths, and most of the hold misses (fast hold -171.5 ps to
  -21.9 ps). Setup before repair rose by 225 ps. The copies drive their
  registers without leaf buffers, so those registers are clocked about
  50 ps earlier than their neighbours (309.5 ps against 358.4 ps on the
  worst path), which repair absorbed.
- Spreading at 0.85 with padded widths cut the cells legalized over 12 rows
  from 587 to 421 and their farthest move from 32.4 um to 11.6 um, and the
  global-route edges over the adjusted capacity from 2,267 to 1,972. It
  cost about 90 ps of worst setup and 5 % of total negative setup slack
  before repair, which repair took back. A fill of 0.7 moved more cells
  and crowded global routing more. About 400 cells still legalize over 12
  rows from the place that the bins give them; the bins' area count does
  not see how the free sites lie in the rows.
- Resizing release cells was not used: after the first pass on the new
  cells setup was met (+20.2 ps), so the release pass found no slew or
  setup violation and sized nothing.
- The global route still exceeds the adjusted capacity on about 1,900
  gcell edges, though no edge has more wires than tracks; it was judged
  near enough with setup met, and detailed routing converged in seven
  iterations to no violation. check_wiring counted 25 loops, which the
  router does not count as violations.

Partial sign-off of the fourth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-final`` wrote the fill, netlist and GDS, and
``signoff run signoff/cps_eco.toml --only lock,frozen,equiv,slack,electrical,routing``
ran on it (13 min 42 s):

============ ======= ===================================================================
Check        Result  Note
============ ======= ===================================================================
lock         N/A     no lock to compare
slack        PASS    36 of 36; setup +49.6 ps, hold +10.5 ps (SRAM paths on typical views)
electrical   PASS    13 of 13
routing      PASS    6 of 6; wire 1,304 mm
equiv        ERROR   the layout's netlist could not be read: a tie cell ``eco_tie_100``
                     and its net had one name
frozen       ERROR   the same
============ ======= ===================================================================

The tie nets are now named ``eco_tie_N_net``. The flow was run again
from the netlist stage with that name (every stage figure came out the
same), and ``--only lock,frozen,equiv`` ran on the new layout (its own
output folder; slack, electrical and routing were not run again):

============ ======= ===================================================================
Check        Result  Note
============ ======= ===================================================================
lock         N/A     no lock to compare
equiv        PASS    6 of 6 (scan_en and scan_mode at 0; scan_out not compared)
frozen       FAIL    4 of 6: placement lists 3,320 removed cells (``_085106_`` and
                     on: the cells that the netlist stage sweeps), and 8 names of the
                     ``except`` list match no change
============ ======= ===================================================================

Frozen fails on the ``except`` list, which is still the stand-in's: the
release 1.1 ECO removes 3,323 cells (3,322 swept and one register; the
check names the first five, all removed, and gives no moved count), and adds about 8,200 (6,177 at the netlist stage, 2,052 by
repair), against the stand-in's goals of 287 removed and 868 added. The
list, its reason and the goals must be written from these figures before
frozen can pass; that was not done here. No whole sign-off was run.
