Release 2.1: power and area recovery of the 1 GHz grade
=======================================================

Run ``route-21`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in a
clean clone of commit ``a55c897`` under /work, with an empty build folder
linked under /var/cache. The clone built synthesis to GDS, ran
``signoff run signoff/cps_1ghz.toml --record`` (lock compared) and then the
project's checks and reports on the layout, in 64 minutes. Its final
layout is the working build's int-3, built on the same thread count.

What changed from route-20
--------------------------

- SRAM clock gates in the wrappers, enabled from registers of the owning
  units, each driving a BUFx12f of its own beside the macro's clock pin
  (design review rows 48 and 49).
- Clock gates, enabled from registers, on the AXI4 R data register, the
  AW, W, AR and pgo output buffers and the response register. The page
  input's registers and the command registers keep their hold
  multiplexers (row 51).
- Hold repaired on extracted wires with the 7 ps margin in the ECO stage,
  only where the placement estimate misses at the tree, and none at global
  route. The SRAM clocks lead the registers by 80 ps in place of 30 ps.
- The ``recover`` stage after the ECO stage: downsizing to the 15 ps setup
  margin, hold buffers taken out against the routed timing, and a last
  hold repair on the open extractor's wires aimed 1 ps past the margin.
- 36 groups of spare cells placed and fixed before the tree.

Before the release run the merged branches were built three times in
main's build folder on 4 threads (int-1 to int-3, flow figures at SS and
FF). int-1 merged the RTL of both gate branches, the recovery flow, the
spares and the SRAM gates' clock step: setup +26.1 ps, hold +7.1 ps.
int-2 added the synthesis exception for the command registers (design
review row 51). On it the recover stage's downsizing, run with threshold
swaps in the same call, took back every change and left 15,619.9 um2 with
+61.9 ps in hand. int-3 runs the downsizing without threshold swaps (4,535 cells
downsized, -100.8 um2) and aims the last hold repair 1 ps past the
margin: 15,533.6 um2, setup +25.7 ps, hold +8.0 ps on the open extractor.

Verdict::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 30 s
  PASS  slack        36 of 36 items passed, 685 s
  PASS  power        3 of 3 items passed, 1621 s
  PASS  ir           2 of 2 items passed, 1730 s
  PASS  clocks       16 of 16 items passed, 2400 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS cps_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read ``power_mw`` 88.733 (at most 94) and ``cell_area_um2``
15,534 (at most 15,600). The record check is not applicable in a
``--record`` run, and the figures it wrote are runs/signoff.csv's
``cps_1ghz`` rows.

Release bars
------------

``signoff run signoff/cps_1ghz.toml --release`` in the same clone, after
pulling commit ``e32fc4c``, which holds route-21's figures in
runs/signoff.csv and changes no design file (2,556 s)::

  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cps_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

From the sign-off's timing of each mode and corner (scripts/worst_paths.py):

============== ======== ========================================= =============================================
Check          Slack    Start                                     End
============== ======== ========================================= =============================================
func SS setup  +27.1 ps ``u_decompressor/p2_code_q[9]``           ``u_decompressor/dict_q[91]``
func FF hold   +7.7 ps  ``u_store_engine/ar_line_q[1]``           ``u_store_engine/rec_page[0][9]`` (scan input)
shift SS setup +521.1   ``reg_rst_n``                             ``u_clock_reset/u_reg_sync_core/stage1_q``
               ps
shift FF hold  +7.7 ps  as func FF
============== ======== ========================================= =============================================

The worst setup path is the decompressor's dictionary update, 13 cells
from a code register. The recover stage downsized every path with slack
above the 15 ps margin at SS in the flow's timing, which sign-off reads
1.4 ps better, so the setup slack left is that margin by design and not a
limit of any one path. The worst hold path is a scan hop between two
neighbouring registers of the store engine. Its slack is the margin that
the last repair on the open extractor's wires aims at (8 ps in the flow),
less the timers' difference. Hold at TT is +12.8 ps and at SS +22.6 ps.

Before and after
----------------

=============================== ========================== ==========================
Figure                          route-20 (release 2.0)     route-21 (release 2.1)
=============================== ========================== ==========================
power in the workload, TT       107.0 mW                   88.7 mW
cell area (no SRAMs)            15,947.4 um2               15,533.6 um2 (57.7 of spares)
setup slack, SS                 +51.7 ps                   +27.1 ps
hold slack, FF / TT / SS        +10.1 / +17.6 / +29.9 ps   +7.7 / +12.8 / +22.6 ps
hold buffers (hold report, FF)  7,899                      2,434
clock skew (sign-off)           41.7 ps                    31.7 ps
skew at port registers          12.8 ps                    12.4 ps
clock slew at TT (sign-off)     28.2 ps                    26.1 ps
own clock slew check, worst     67.8 ps (SS)               58.5 ps (SS)
cells at synthesis              82,298                     82,517
placed cells                    101,446                    95,856
wire length                     1,123 mm                   966 mm
IR drop                         2.84%                      1.85%
SLVT share                      4.24%                      3.69%
coverage, lines / branches      99.0% / 97.7%              99.0% / 97.7%
mutants, all / control          96.7% / 100%               96.7% / 100%
store, load, hit, 8 sectors     128, 128, 6, 136           128, 128, 6, 136
=============================== ========================== ==========================

Power by group
--------------

``make power-breakdown`` on route-21's layout and sign-off run (groups
as in runs/worklist_21.rst; they add up to sign-off's figure exactly):

======================= ======== ======== =================================
Group                   route-20 route-21 Cause of the change
======================= ======== ======== =================================
SRAM estimates          49.410   49.410   fixed by the specification
SRAM clock pins         21.520   1.799    SRAM clock gates
SRAM data pins          0.118    0.121
clock buffers           9.778    12.184   deeper tree, 1,113 buffers (690)
clock gates             3.056    3.305    eight SRAM gates and six others
register clock pins     8.817    8.316    idle-register gates
register data           3.036    3.056
logic                   9.635    9.270    downsizing
hold buffers            0.446    0.125    2,434 buffers in place of 7,899
leakage                 1.159    1.146
total (mW)              106.974  88.733
======================= ======== ======== =================================

The SRAM clock pins now draw 0.42 mW on each store staging bank, 0.29 mW
on each load staging bank, 0.13 mW on each cache macro and none on the
free stack, whose top stayed between its refill and spill levels in the
workload. The clock tree has 1,113 buffers against route-20's 690 (mean
insertion 328.7 ps at SS against 322.0 ps by the clock report), and its
buffers took back 2.4 mW of the saving. The cause was not found in this
release.

Hold buffers by class
---------------------

The hold report (``make hold-report``, the routed layout on the open
extractor's wires, every buffer classed by the worst check its chain
reaches):

================== ======== ======== =========
Class at FF        route-20 route-21 Area um2
================== ======== ======== =========
port input         2,006    1,282    109.8
SRAM input         3,077    0        0
scan, one gate     1,015    412      31.1
scan, across gates 1,505    680      53.0
register pairs     296      60       4.4
total              7,899    2,434    198.3
================== ======== ======== =========

The SRAM inputs need none, since the SRAM clocks lead the registers by 55
to 89 ps at SS. The port inputs keep the most. Which cause sets the
buffers of each remaining class was not measured apart.

Clock tree
----------

``make clock-report`` at SS: 19,104 registers at 313.5 to 345.5 ps, mean
328.7 ps, spread 32.1 ps; 1,353 clock gates a median 0.8 um from their
registers, leading them by a median 26.0 ps and at most 126.9 ps. The
eight SRAM clock pins lead the registers' mean by 54.7 to 89.0 ps and
their gates by 133.4 to 166.6 ps, with enable setup slack of 107.8 ps
(``u_tec/u_data_ram``) and more.

The own clock slew check's worst pin is now 58.5 ps at SS
(``u_axi_master/u_w_buffer/clockgate$_1_copy1/CLK``), against 75 ps.
Route-20's worst, 67.8 ps at ``u_free_stack/clockgate$_57/CLK``, came from
one leaf buffer that drove seven clock gates, three of them about 40 um
away and the farthest 59.9 um, which setup repair after the tree had
upsized to ICGx8DC (a 5.75 fF clock pin in place of 2.14 fF). The ECO
stage raised that leaf buffer to BUFx16f, the largest, and the far pins
stayed above its aim. Barring the DC sizes from repair was tried on a
trial layout (run sram-clock-1's branch): worst slew 50.8 ps and 113 um2
less cell area, but 13 ps less setup. It was not taken into the flow.

Own checks
----------

Every own check that ``make signoff`` runs after the command passed on
the layout:

=========================== ====================================================
Check                       Result
=========================== ====================================================
scan shift                  8 chains of 2,378 to 2,379 flops, 257 or 258 bits
                            each checked, 0 wrong, 0 unknown
four-state reset            RTL and routed netlist from X and three random
                            starts pass
layout figures              starting fill 54.56% of release 1.x's core (bound
                            60.27%); SLVT 3.69% of 95,739 logic cells
clock slew                  24,061 clock pins within 75 ps at SS, TT and FF in
                            both modes, worst 58.5 ps at SS
rules                       every count zero
bench figures               128, 128, 6 and 136 cycles
power feed points           270 points agree with the straps
port nets                   0 of 1,491 ports over 25 um
outline                     die, rows, pins, pin order and macros equal release
                            1.1's
spares                      36 groups of 13 cells, 57.74 um2, worst reach
                            23.85 um against 30 um, none on a chain, every
                            spare clock pin on the tree
gate enables                no input port but clk reaches any of 1,012 clock
                            gate enables of the synthesized netlist
equivalence                 EQUIVALENT: RTL to synthesized netlist, to the
                            scan-stitched placement, and to the routed netlist
views                       CHECK VIEWS PASS, worst -0.74 ps
                            (``m_axi_wdata[117]`` setup) against 2 ps; the fault
                            case is refused
=========================== ====================================================

CI: ``.ci/run`` passed on a clean clone of ``56eb19f`` with an empty HOME
in 949 s.
