Release 1.1: sign-off of the ECO
================================

Run ``route-12`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit ``ed8c55c`` under /work, with an empty build folder, on 8
threads: make built release 1.0 from its frozen RTL and scripts, applied
the ECO (eco/eco.mk) to its routed database, ran
``signoff run signoff/cps_eco.toml --record`` and then the project's
checks on the ECO's layout, with the patched RTL and bench wherever a
check simulates them. The release bars were then run in the same clone:
``signoff run signoff/cps_eco.toml --release`` (see Release bars below).

What changed since route-11
---------------------------

Route-11 (runs/route_11.rst) failed on one undriven input and on the
clock slew under the ECO's copied clock gates, and the project's scan
shift, clock slew and rules checks failed on its layout. Each cause was
found and fixed in the ECO's scripts; release 1.0's RTL and scripts are
unchanged.

======================== ============================================= =========================================
Miss in route-11         Cause                                         Fix (commit)
======================== ============================================= =========================================
undriven ``_093235_.A``  an inverter of kept logic read the removed     the netlist stage ties such inputs low,
                         register ``oldest_seen``                       and eco/netlist_diff.py ties them low in
                                                                        the netlist it proves (``794afc6``)
clock slew 95.0 ps at TT the copied gates stood by their enable logic,  each copied gate stands at the middle of
                         up to 100 um from their registers (the         its registers, and is split into copies
                         placement of new cells ignored clock pins)     for groups within 16 um and of at most
                                                                        16 registers: 37 copies (``794afc6``)
scan shift, 7 of 8       the copied gates' test enable was the patched  each copy takes the test enable of the
chains unknown           netlist's tie low, so their registers got no   nearest layout gate on its tree, which
                         clock in shift                                 the release's stitching took from
                                                                        ``scan_en`` (``794afc6``)
0.192 um of clock wire   the ECO's detailed route ran with timing, and  the ECO's route takes the clock nets
on M5                    moved routed clock nets to make way            above the leaf level first and without
                                                                        timing, the routed ones held fixed
                                                                        (``794afc6``)
======================== ============================================= =========================================

A first clean-clone run of ``e20dfaa`` showed two faults of the ECO's
make rules, and was stopped: the frozen check's start, release 1.0's final
DEF, was not a prerequisite of ``make signoff``, so a clean clone lacked
it; and the clone's ECO differed from the working build's, since
eco/netlist_diff.py took the first 50 of a set of clock siblings in hash
order. Commit ``ed8c55c`` runs the ECO's scripts with a fixed hash seed,
gives the layout script every sibling in name order (it takes the
nearest), and builds the start DEF. Run with another hash seed, the diff
stage's edits were the same byte for byte; this run's ECO stages printed
the same figures as the working build's.

Sign-off's verdict
------------------

45 minutes::

  SIGNOFF PASS cps_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

  PASS  lock         1 of 1 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 3325 changes
  PASS  rtl          6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        8 of 8 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared

The lock check compared the project's copy of the locked limits with the
lock folder beside the clone and passed, with both configurations
including the limits of their names. ``--record`` wrote the run's
figures to runs/signoff.csv under ``cps_eco``, in place of route-11's.

Before and after
----------------

================================ ================ ================ ================
Figure                           route-7 (1.0)    route-11         route-12 (1.1)
================================ ================ ================ ================
setup, func SS                   +38.8 ps         +49.6 ps         +49.6 ps
setup, func TT / FF              +165.5 / +237.8  +196.2 / +263.3  +192.9 / +261.8
hold, func FF                    +11.1 ps         +10.5 ps         +8.2 ps
hold, func TT / SS               +18.0 / +32.0    +18.0 / +27.6    +15.0 / +26.6
setup, shift SS                  +717.1 ps        +679.0 ps        +676.8 ps
clock slew, TT (sign-off)        32.7 ps          95.0 ps (fails)  39.8 ps
clock skew, SS                   42.6 ps          84.8 ps          87.1 ps
port skew, SS                    22.8 ps          20.7 ps          19.2 ps
IR drop                          2.51%            2.51%            2.51%
router violations                0                0                0
coverage, lines / branches       98.6% / 97.0%    99.1% / 97.8%    99.1% / 97.8%
mutants, all / control           96.7% / 95%      96.7% / 100%     96.7% / 100%
throughput (store, load, hit,    128, 128, 6,     128, 128, 6,     128, 128, 6,
eight-sector)                    136              136              136
synthesized cells                81,230           80,408           80,408
placed cells                     102,218          107,117          106,822
standard-cell area               16,016 um2       16,526.5 um2     16,512.5 um2
wire length                      1,166 mm         1,304 mm         1,302 mm
power in the workload            91.4 mW          91.6 mW          91.7 mW
cells added / removed            \-               8,223 / 3,324    7,929 / 3,325
cells resized / moved            \-               0 / 0            0 / 0
nets rerouted                    \-               21,549           20,462
================================ ================ ================ ================

This run's sign-off judged the [frozen] figures against the goals that
signoff/cps_eco.toml then derived from N = 6,128 cells: at most 9,192
added, 6,128 removed and 36,768 nets rerouted. That count was wrong. The
6,032 cells that the diff copies from the patched netlist already hold
the 96 copied clock gates, which were counted again, and the 41 new
registers were left out. The bounds were corrected in the configuration
after the run (commit ``48dc809``) to N = 6,073 (5,936 gates of the
changed cones, 96 copied clock gates and 41 new registers): at most 9,109
added, 6,073 removed and 36,438 nets rerouted. The release bars judged the
corrected bounds, against route-12's 7,929 added, 3,325 removed and 20,462
rerouted. The die, the core, the pins and their order are release 1.0's,
and no kept cell moved or changed size. The added cells are the patch's
5,936 gates, 96 clock gates and 41 registers, the 37 further copies of
those gates, the seven port buffers, one tie cell and the 1,806 cells
that the repair added, by the ECO stages' logs. These make 7,924, five
fewer than the frozen check counted, and the five were not traced.

Worst paths
-----------

Printed by scripts/worst_paths.py from this run's timing reports:

=============== ========= ====================================== ==========================================
Check           Slack     Startpoint                             Endpoint
=============== ========= ====================================== ==========================================
setup, func SS  +49.6 ps  ``u_decompressor/offset_q[6]``         ``u_decompressor/offset_q[5]``
hold, func FF   +8.2 ps   ``u_store_engine/next_ptr[2]``         ``u_store_engine/next_ptr[6]`` (scan in)
setup, shift SS +676.8 ps ``reg_rst_n`` (input)                  ``u_clock_reset/u_reg_sync_core/stage1_q``
hold, shift FF  +8.2 ps   ``u_store_engine/next_ptr[2]``         ``u_store_engine/next_ptr[6]`` (scan in)
=============== ========= ====================================== ==========================================

The worst setup path is release logic that the ECO did not touch, as in
route-11: the decompressor's group loop, in which the bit offset selects
the next code vector and its lengths add up to the next offset in one
cycle (28 data pins, two full-adder chains). The worst hold path is a
scan connection between two registers that the ECO put behind copies of
one copied gate: QN of ``next_ptr[2]`` straight into the scan input of
``next_ptr[6]``, launched through ``eco_gate_u_store_engine_clockgate__16``
at 175.1 ps and captured through its copy ``..._16_3`` at 205.9 ps at FF.
From the timing report::

  0.1749 ^ eco_gate_u_store_engine_clockgate__16/GCLK (ICGx1_ASAP7_75t_L)
  0.2042 v u_store_engine/next_ptr[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  0.2043 v u_store_engine/next_ptr[6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
  0.2056 ^ eco_gate_u_store_engine_clockgate__16_3/GCLK (ICGx1_ASAP7_75t_L)
  0.1961   data required time
  0.0082   slack (MET)

Own checks
----------

``make signoff`` ran them after the sign-off, in the same clone; it ended
with status 0 after 79 minutes in all.

======================== ========================================== ========
Check                    Result                                     Verdict
======================== ========================================== ========
scan shift               chains of 2,369 to 2,399 flops, every bit  pass
                         known and right
four-state reset         patched RTL from X, routed netlist from X  pass
                         and three random starts
utilization and Vt mix   53.99% of the synthesized netlist, 94.35%  pass
                         placed; SLVT 3.54% of 106,740 logic cells
clock slew               worst 63.0 ps at SS (limit 75 ps), 0 of    pass
                         24,765 clock pins over in either mode
manufacturing rules      every count zero                           pass
port nets                none over 25 um; clk to its root buffer    pass
                         alone (50.0 um)
throughput figures       128, 128, 6, 136 (bound 136)               pass
power feed points        270 points agree with the straps           pass
equivalence              patched RTL to its synthesized netlist,    pass
                         that netlist to the ECO's routed one:
                         EQUIVALENT
hand-off views           CHECK VIEWS PASS, worst -1.30 ps against   pass
                         2 ps (``m_axi_wdata[229]`` setup); the
                         fault case (a double-OCV view) is refused
======================== ========================================== ========

Release bars
------------

``signoff run signoff/cps_eco.toml --release`` in the same clone, after
a pull of commit ``48dc809``, which derives the ECO's goals from the
right count of the patch's cells (N = 6,073, see Before and after) and
changes nothing else that the run reads. It took 38 minutes::

  SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults

  PASS  goals        8 of 8 items passed
  PASS  record       19 of 19 items passed

The goals check judged the corrected bounds, and passed. The record check
compared the run's figures with those that route-12's ``--record`` had
written to runs/signoff.csv, all 19 within their bounds. Release 1.1 is
signed off.
