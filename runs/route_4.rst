First run of the frozen RTL from a clean checkout
=================================================

Run ``route-4`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit
``e2728f0`` in a fresh clone: synthesis, the whole flow to GDS (about 9
minutes on 8 threads), the whole sign-off run (45 minutes) and the
project's own checks. Its flow results equal those of ``route-3`` to the
last digit, so the flow repeats exactly at a fixed thread count.

================ ============ ========= ========== ========= ==================
Stage            Setup SS     Hold SS   Setup FF   Hold FF   Other
================ ============ ========= ========== ========= ==================
detailed place   +52.9        \-        \-         \-        51.99% at the floorplan
clock tree       +33.6        +30.4     +281.6     +15.0
global route     +31.6        +34.8     +283.2     +14.9     156 edges over the adjusted capacity
detailed route   +53.2        +30.6     +291.7     +12.4     0 DRC violations
ECO              +56.6        +33.9     +281.6     +15.2     0 DRC violations
================ ============ ========= ========== ========= ==================

Global routing had 4,148 edges over the adjusted capacity in ``route-2``;
with the shorter via stacks it had 156, all with free tracks.

Sign-off's verdict was FAIL, with 26 checks passed::

  FAIL  clocks  slew/func/TT: 86.344 ps (at most 60),
                u_free_stack/beat_index[1]$_SDFFE_PP0P_/CLK; 12 of 17280 pins over
  OPEN  goals   bench_load_page_cycles: 133 (at most 128)
  PASS  drc     42,747 markers in 13 rules that stock blocks break too
  PASS  slack   setup +66.2 ps, hold +14.7 ps

The own checks passed for scan shift, utilization (51.99%), SLVT share
(0.92%), clock slew against the SDC and the manufacturing rules (every count
zero, the clock wires included). The four-state check failed on the netlist
from X, as listed. ``check-bench-figures`` failed for its own fault: it read
the bench's summary, which holds no figure, in place of the workload run's
log; it was corrected in the commit after this run.

Cause and fix
-------------

The slew misses are on one leaf net beside the free stack's SRAM
(``clknet_leaf_522_clk``), a BUFx4 driving 13 registers and the SRAM's
clock pin over 47.7 um of wire. The tree builder aims at Liberty's limit,
not sign-off's 60 ps at the typical corner. The ECO now upsizes any clock
buffer whose register or SRAM clock pins see more than 75 ps at the slow
corner, which is about 52 ps at the typical one. On this database it
changed that buffer alone to BUFx12f, and the worst clock-tree slew at the
typical corner fell to 58.9 ps (own check), with setup and hold unchanged.
