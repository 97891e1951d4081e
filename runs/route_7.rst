Release run 1.0
===============

Run ``route-7`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit ``455fa00``, the whole flow from synthesis, followed in the same
clone by ``signoff run signoff/cps.toml --release``. The commit differs from
route-6's (``c5e7b52``) in the bench's register clock monitor, the
utilization check, the pin table script and documents; the RTL, the
constraints and the layout scripts are the same. The flow gave the same
layout: the synthesized netlist, every figure of runs/signoff.csv and the
routed picture are identical to route-6's. The whole ``make signoff`` took
53 minutes on this machine.

Sign-off's verdict::

  SIGNOFF PASS cps: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

  PASS  gatesim      24 of 24 items passed: the twelve bench runs on the
                     synthesized and on the routed netlist, each from
                     three random starts and from all ones
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed

The release bars (``--release``, 38 minutes), in which an open item
fails and the record check compares the figures with runs/signoff.csv::

  SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

  PASS  record       19 of 19 items passed

The gate-level runs that failed route-6 pass here: the corrected monitor
judges the register clock's alternation only once the phase is known.
Before this run, ``signoff run --only gatesim`` on route-6's database with
the corrected bench had passed every item.

======================== ================ ================ ================
Figure                   route-5          route-7          Limit or target
======================== ================ ================ ================
setup, func SS           +66.5 ps         +38.8 ps         0
setup, func TT / FF      \-               +165.5 / +237.8  0
hold, func FF            +14.7 ps         +11.1 ps         0
hold, func TT / SS       \-               +18.0 / +32.0    0
setup, shift SS          +734.7 ps        +717.1 ps        0
clock slew, TT           40.3 ps          32.7 ps          60 ps
port skew, SS (clk)      14.5 ps          22.8 ps          58.8 ps
clock skew, SS           \-               42.6 ps          \-
clock latency, SS        \-               309 ps           \-
IR drop                  1.79% (ideal     2.51% (VSS, at   3%
                         M9 pins)         the bumps)
DRC judged               0                0                0
coverage, lines          98.4%            98.6%            90%
coverage, branches       96.7%            97.0%            90%
mutants, all / control   90% / 95%        96.7% / 95%      85% / 70%
store_page_cycles        128              128              128
load_page_cycles         133              128              128
hit_cycles               6                6                6
full_page_cycles         137              136              136 (bound)
synthesized cells        75,319           81,230           100,000
registers                17,280           18,960           \-
placed cells             106,787          102,218          \-
standard-cell area       15,681 um2       16,016 um2       \-
power in the workload    90.1 mW          91.4 mW          \-
======================== ================ ================ ================

route-5 is the last run before the closure work; route-6 gave the same
figures as route-7. Power is at TT in the workload test, 61.4 mW of it in
the SRAMs, whose views are typical only (an estimate).

Own checks, from the same run (``make signoff`` runs them after sign-off):

======================== ========================================== ========
Check                    Result                                     Verdict
======================== ========================================== ========
scan shift               8 chains of 2,369 to 2,370 flops, every    pass
                         bit checked, none wrong or unknown
four-state reset         RTL from X, routed netlist from X and      pass
                         three random starts
utilization              51.99% of the frozen netlist, target 52%   pass
                         within 0.5; the current netlist fills
                         54.26%; 94.35% placed with taps and fill
Vt mix                   SLVT 2.71% of 102,137 logic cells          pass
                         (limit 28%)
clock slew               24,505 clock pins at SS, TT and FF in      pass
                         both modes within 75 ps; worst 63.5 ps at
                         SS, 57.8 ps at TT (leaf buffer inputs)
manufacturing rules      every count zero                           pass
throughput figures       128, 128, 6, 136 (bound 136)               pass
power feed points        270 points agree with the straps           pass
equivalence              RTL to synthesis, synthesis to layout,     pass
                         synthesis to routed: EQUIVALENT
hand-off views           CHECK VIEWS PASS, worst +1.98 ps against   pass
                         2 ps (``s_axil_wdata[0]`` setup)
views fault case         the double-OCV view is refused             pass
======================== ========================================== ========

The worst port of the views' timing part lies 0.02 ps inside its
tolerance, on an input whose net runs 50 um to 60 um from its pin; the
integration notes give the seven such inputs and what the top level keeps
for them.

Worst paths
-----------

The worst path of each check, printed by scripts/worst_paths.py from
sign-off's timing reports of this run (``timing/MODE/CORNER``):

=============== ========= ================================== ============================================
Check           Slack     Startpoint                         Endpoint
=============== ========= ================================== ============================================
setup, func SS  +38.8 ps  ``m_axi_wready`` (input)           ``u_axi_master/clockgate$_37`` (enable)
hold, func FF   +11.1 ps  ``u_compressor/class_pair_q[172]`` ``u_compressor/class_pair_q[188]`` (scan in)
setup, shift SS +717.1 ps ``reg_rst_n`` (input)              ``u_clock_reset/u_reg_sync_core/stage1_q``
hold, shift FF  +11.1 ps  ``u_compressor/class_pair_q[172]`` ``u_compressor/class_pair_q[188]`` (scan in)
=============== ========= ================================== ============================================

The setup path is an AXI4 handshake input into one of the AXI4 master's
clock gates. It starts 0.59 ns after the clock edge, as the port budget
allows, passes four gates and a buffer, and ends on a clock gate's
enable, whose setup time (85 ps) is four times a flip-flop's and whose
clock arrives 99 ps before that of the flip-flop from which the budget
is counted. The budget and the gate's setup leave the margin; the logic itself takes
0.33 ns::

  0.5900    0.9189 ^ input external delay
  0.0028    0.9217 ^ m_axi_wready (in)
  0.0187    0.9404 ^ rebuffer10431/Y (BUFx3_ASAP7_75t_SL)
  0.0425    0.9829 ^ _092592_/Y (OR2x4_ASAP7_75t_SL)
  0.1090    1.0919 ^ remap16844/Y (AND2x2_ASAP7_75t_L)
  0.0813    1.1732 ^ remap16845/Y (AND2x2_ASAP7_75t_SL)
  0.0730    1.2462 ^ rebuffer23807/Y (BUFx3_ASAP7_75t_SL)
 -0.0853    1.2858   library setup time
            0.0388   slack (MET)

The hold path is a scan connection: the QN output of one compressor
register wired straight to the scan input of its neighbour in the chain,
with the capturing register's clock gate 28 ps later than the launching
one's. The data path is the flip-flop's own clock-to-output (29 ps) and
0.1 ps of wire, so the skew between the two gates limits it. In func mode
scan_en is not held constant, so the scan input is timed in both modes.
The shift-mode setup paths are far from their limit (10 ns period); the
worst is the register reset's input into its synchronizer under the
1.176 ns maximum delay.
