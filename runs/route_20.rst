Release 2.0: sign-off of the 1 GHz grade
========================================

Run ``route-20`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit ``95c3c1f`` under /work, with an empty build folder
linked under /var/cache, on 8 threads. The clone built synthesis to GDS
first (``make final``, then ``make signoff`` in the same clone, which
found every stage built), ran ``signoff run signoff/cps_1ghz.toml
--record`` and then the project's checks and reports on the grade's
layout. Its final DEF is the same file as the working build's route-19
(sha256 ``5ab3e61c...``), so the layout repeats exactly.

Verdict::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 430 s
  PASS  clocks       16 of 16 items passed, 2752 s
  PASS  sdc          22 of 22 items passed, 2753 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS cps_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a ``--record`` run; the figures it
wrote are runs/signoff.csv's ``cps_1ghz`` rows.

Worst paths
-----------

From the sign-off's timing of each mode and corner (slack, start, end):

============ ======== =================================== ==========================================================
Check        Slack    Start                               End
============ ======== =================================== ==========================================================
func SS      +51.7 ps ``m_axi_rvalid``                    ``u_axi_master/r_data_q[114]``
setup
func FF hold +10.1 ps ``u_decompressor/p2_field_q[2]``    ``u_load_engine/u_stage/in_word[0][145]`` (scan input)
func SS hold +29.9 ps ``u_decompressor/u_pgo_buffer/``    ``u_decompressor/u_pgo_buffer/back_data_q[181]`` (scan
                      ``back_data_q[157]``                input)
shift SS     +548.4   ``reg_rst_n``                       ``u_clock_reset/u_reg_sync_core/stage1_q``
setup        ps
============ ======== =================================== ==========================================================

The worst setup path is the read data's load enable: ``m_axi_rvalid``,
after its 500 ps budget, selects the hold multiplexers of the 256 read
data registers through a buffer tree, since synthesis no longer gates
their clock with it. The worst hold paths are scan hops between
neighbouring registers. By class at SS: the group loop +67.5 ps
(``offset_q[6]``), the dictionary loop +63.9 ps (``dict_q[248]``), the
decompressor's unpack +71.8 ps, the store engine's sector register
+66.6 ps; the ready inputs ``m_axi_wready`` +73.5 ps, ``m_axi_awready``
+104.3 ps, ``m_axi_arready`` +142.4 ps, ``pgo_ready`` +164.4 ps and
``rsp_ready`` +192.5 ps, each into its output register.

Before and after
----------------

=========================== ======================= =========================
Figure                      route-12 (release 1.1,  route-20 (release 2.0,
                            1.176 ns)               1.000 ns)
=========================== ======================= =========================
setup slack, SS             +49.6 ps                +51.7 ps
hold slack, FF / TT / SS    +8.2 / +15.0 / +26.6 ps +10.1 / +17.6 / +29.9 ps
clock skew (sign-off)       87.1 ps                 41.7 ps
skew at port registers      19.2 ps                 12.8 ps
clock slew at TT            39.8 ps                 28.2 ps
insertion delay, SS         see route-12            297.9 ps mean
cells at synthesis          80,408                  82,298
cell area (no SRAMs)        16,512 um2              15,947 um2
wire length                 1,302 mm                1,123 mm
IR drop, VSS                2.51%                   2.84%
power in the workload, TT   91.7 mW (61.4 SRAMs)    107.0 mW (72.1 SRAMs)
SLVT share                  3.54%                   4.24%
coverage, lines / branches  99.1% / 97.8%           99.0% / 97.7%
mutants, all / control      96.7% / 100%            96.7% / 100%
store, load, hit, 8 sectors 128, 128, 6, 136        128, 128, 6, 136
=========================== ======================= =========================

Own checks
----------

Every own check that ``make signoff`` runs after the command passed on
the layout:

=========================== ====================================================
Check                       Result
=========================== ====================================================
scan shift                  8 chains of 2,378 flops, 257 bits each checked
                            through every chain, 0 wrong, 0 unknown
four-state reset            RTL and routed netlist from X and three random
                            starts pass
layout figures              starting fill 54.52% of release 1.x's core (bound
                            60.27%), placed 94.35%; SLVT 4.24% of 101,365 logic
                            cells (limit 28%)
clock slew                  23,095 clock pins within 75 ps at SS, TT and FF in
                            both modes, worst 67.8 ps at SS
                            (``u_free_stack/clockgate$_57/CLK``)
rules                       every count zero (clock layers, spacing, padding,
                            blocked M7 tracks)
bench figures               128, 128, 6 and 136 cycles
power feed points           270 points agree with the straps
port nets                   0 of 1,491 ports over 25 um
outline                     die, rows, pins, pin order and macros equal release
                            1.1's
equivalence                 EQUIVALENT: RTL to synthesized netlist, to the
                            scan-stitched placement, and to the routed netlist
views                       CHECK VIEWS PASS, worst -0.77 ps (``m_axi_arvalid``
                            setup) against 2 ps; the fault case is refused
=========================== ====================================================

Reports (``clock-report``, ``hold-report``): insertion delay at SS 304.3
ps to 348.2 ps, mean 322.0 ps, spread 43.9 ps (the report's own timing;
sign-off's mean latency is 297.9 ps), at FF 178.6 ps to 205.4 ps; 1,340
clock gates a median 0.8 um and at most 34.7 um from their registers,
leading them by a median 28.5 ps and at most 100.8 ps (the register
clock's gate). Hold buffers by the class of the check that each serves,
at FF: 1,602 at input ports, 1,267 at SRAM inputs, 452 scan hops under
one gate and 652 across gates, 64 register pairs across gates, 2 under
one gate, and 3,860 that the report could not give a class (their checks
meet hold with them taken out, in the report's placement-estimate
timing, which reads -16.0 ps at FF where sign-off reads +10.1 ps). Against
release 1.0's about 9,500 buffers, 2,500 of them at inputs, the input
class is 1,602; the SRAM class comes from the hold time of about 50 ps
that the SRAM models give their input pins. Which cause moved each class
was not measured apart.

Release bars
------------

``signoff run signoff/cps_1ghz.toml --release`` in the same clone, after
pulling commit ``053c119``, which holds route-20's figures in
runs/signoff.csv and changes no design file (3,769 s)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cps_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI: ``.ci/run`` passed on a clean clone of ``0cd8f1a`` with an empty HOME
in 1,171 s (lock not applicable there, as no lock folder stands beside
that clone).
