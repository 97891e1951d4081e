Release 3.0: the 2:1 outline
============================

Release 3.0 is run ``route-32`` below, whose layout is route-30's. Run
``route-30`` is ``make final OUTLINE=2to1 THREADS=4`` and then ``make
signoff OUTLINE=2to1 THREADS=4`` in main's build folder (build/cps_2to1),
at commit ``29f7363``: floorplan fp-6 (runs/floor_30.rst), the plain clock
gate sizes of runs/worklist_30.rst and the recover stage that aims past its
margin when its downsizing is taken back. It ran without ``--record``, and
runs/signoff.csv had no rows for the configuration yet, so the record check
was the one check that failed::

  PASS  goals        8 of 8 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL cps_1ghz_2to1 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on its layout: scan shift through the eight chains
(2,378 to 2,379 flip-flops, 0 wrong), the four-state reset (RTL and netlist
from X and three random starts), layout figures, clock slew in both modes
at three corners, rules (six counts zero), bench figures, power feed
points (297), port nets (none of 1,491 over 25 um), outline against
flow/release_3_0_outline.txt and its ratio 2.0018, spares (worst reach
27.3 um), gate enables, three equivalence jobs EQUIVALENT, and the views
read back at -1.02 ps (``m_axi_wdata[168]`` setup, tolerance 2 ps) with
the fault case refused.

Release run
-----------

Run ``route-32`` is ``make signoff OUTLINE=2to1 SIGNOFF_FLAGS=--record
THREADS=4`` in a clean clone of commit ``01f815f`` under /work, with an
empty build folder linked under /var/cache. It built synthesis to GDS,
ran ``signoff run signoff/cps_1ghz_2to1.toml --record`` (lock compared) and
then the project's checks and reports. Its final DEF equals route-30's
byte for byte (sha256 ``bc15e7a0...``), and every sign-off figure but the
simulator's run time equals route-30's::

  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS cps_1ghz_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone's make signoff ended with status 0 after 5,147 s, synthesis to
the last report. Every own check passed as on route-30, and the procedure
bench's six runs with them: scan shift, the four-state reset, layout
figures (SLVT 4.98%), clock slew (worst 56.0 ps at SS, 0 of 24,269 pins
over 75 ps), rules, bench figures, power feed points (297), port nets,
outline and ratio against flow/release_3_0_outline.txt, spares (27.34
um), gate enables, three equivalence jobs EQUIVALENT, and the views read
back at -1.02 ps with the fault case refused.

Its figures went into runs/signoff.csv in commit ``96f7069``, and the
release bars ran in the same clone at that commit (``signoff run
signoff/cps_1ghz_2to1.toml --release``)::

  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cps_1ghz_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 3,287 s.

Flow trials before it
---------------------

- rec-2. The first full build of fp-6, with release 2.1's flow, ended at
  15,641.9 um2, over the goal. Its recover stage downsized 5,325 cells,
  which left 14.2 ps at three endpoints against the 15 ps margin, and the
  repair took every change back. A smaller share changed as many cells.
  The stage now runs the downsizing again aiming 5 ps, then 10 ps, past the
  margin when it saves nothing: at 20 ps it saved 95.3 um2.
- The plain clock gate sizes (runs/worklist_30.rst) were merged before
  route-30 and took the area to 15,072.9 um2 and the clock group's power to
  10.4 mW.

Worst paths
-----------

From the sign-off's timing of each mode and corner (scripts/worst_paths.py):

============== ======== ========================================= =============================================
Check          Slack    Start                                     End
============== ======== ========================================= =============================================
func SS setup  +26.1 ps ``u_decompressor/offset_q[5]``            ``u_decompressor/offset_q[7]``
func FF hold   +7.6 ps  ``cmd_data[36]``                          ``u_cmd/head_cmd[36]``
shift SS setup +417.3   ``reg_rst_n``                             ``u_clock_reset/u_reg_sync_core/stage1_q``
               ps
shift FF hold  +7.6 ps  as func FF
============== ======== ========================================= =============================================

The worst setup path is the decompressor's offset update, 25 cells deep
through an adder. As in route-21 the recover stage downsized every path
with slack above the 15 ps margin in the flow's timing, so the slack left
is that margin and not a limit of the path. The worst hold path is a
command input into its register, with the hold margin of the last repair.

Before and after
----------------

=============================== ========================== ==========================
Figure                          route-21 (4:1, release     route-30 (2:1)
                                2.1)
=============================== ========================== ==========================
power in the workload, TT       88.7 mW                    83.3 mW
cell area (no SRAMs)            15,533.6 um2               15,072.9 um2
setup slack, SS                 +27.1 ps                   +26.1 ps
hold slack, FF / TT / SS        +7.7 / +12.8 / +22.6 ps    +7.6 / +13.2 / +19.3 ps
hold buffers (hold report, FF)  2,434                      2,621
clock buffers / clock gates     1,113 / 1,361              1,043 / 1,535
clock skew (sign-off)           31.7 ps                    31.7 ps
skew at port registers          12.4 ps                    12.7 ps
clock slew at TT (sign-off)     26.1 ps                    27.1 ps
clock latency (sign-off)        304.6 ps                   310.1 ps
placed cells                    95,856                     96,327
wire length                     966 mm                     888 mm
IR drop                         1.85%                      2.04%
=============================== ========================== ==========================

Power by group at TT in the workload (``make power-breakdown``):

===================== ============== ==============
Group                 route-21       route-30
===================== ============== ==============
SRAM estimates        49.41 mW       49.41 mW
SRAM clock pins       1.80 mW        1.80 mW
SRAM data pins        0.12 mW        0.06 mW
clock buffers         12.18 mW       8.03 mW
clock gates           3.31 mW        2.34 mW
register clock pins   8.32 mW        8.31 mW
register data         3.06 mW        2.99 mW
logic                 9.27 mW        9.01 mW
hold buffers          0.13 mW        0.16 mW
leakage               1.15 mW        1.15 mW
total                 88.73 mW       83.27 mW
===================== ============== ==============

The clock gates' power falls with their plain sizes although the 2:1
placement splits more of them by the flow's 24 um span (1,535 against
1,361). The clock buffers fall with the gates' smaller pins, although the
tree builder built its large tree here (1,043 buffers), where the 4:1
outline got 670 from the same flow (runs/worklist_30.rst gives the
builder's two tree sizes).

Hold buffers by class at FF (``make hold-report``):

====================== ========== ==========
Class                  route-21   route-30
====================== ========== ==========
port input             1,282      1,505
scan under one gate    412        347
scan across gates      680        736
register pairs         60         33
total                  2,434      2,621
====================== ========== ==========

The port-input class grows by 223 buffers at 0.08 um2 each. Its cause is
route-21's, the port register's own clock after the reference arrival and
the OCV derate on both clock paths (runs/worklist_30.rst); the 2:1 tree's
wider insertion delay spread (35.5 ps against 32.1 ps at SS) adds to the
first term. It was not measured apart.

Not checked
-----------

The SRAMs have typical timing only, so every figure that rests on them is
an estimate. The procedure bench joined the own checks after this run.
