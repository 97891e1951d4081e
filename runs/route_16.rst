The grade's RTL changes and power grid
======================================

Runs ``route-16`` and ``route-17`` are ``make final`` on 6 threads after
the RTL changes for speed were merged: the output buffers of the driven
channels (``cps_out_buffer``), the AXI4 master's registered room and free
entry, the register port's R and B channels, the response buffer, the
page output and the free stack's registered pop (commits ``1399404`` to
``cf482fa``). They also try the power grid's reinforcement for the 1 GHz
drop.

Why the grid changed
--------------------

Sign-off's ``ir`` check on route-15 (``signoff run --only
slack,electrical,power,ir``, release 1.1's grid at the grade's workload)
read 2.92% on VSS and 1.88% on VDD, against 3%::

  Worstcase IR drop: 2.04e-02 V
  Percentage drop  : 2.92 %

The worst VSS terminals are the SRAMs' (the free stack's 20.4 mV, the
store staging pair's 15.1 and 14.3 mV), about 8 mV above the cells just
north of them. The plan's VSS bumps sit at 42 um to 58 um and 92 um to
106 um, so the ground current of the macro row runs 20 um to 40 um north
on M9 and M5 to reach them, while VDD's bumps sit over the macro row.

route-16 widened the M5 straps from 0.12 um to 0.216 um (the next width
of M5's table) and the M8 straps from 1.6 um to 2.0 um (M8's widest).
The wider M5 straps broke two manufacturing rules: their via stacks to M8
put 2,980 supply shapes on blocked M7 tracks, and one trunk net kept a
0.128 um jog on M5 under a stack's landing, which routing it again without
timing did not move::

  rules: clock net _020559_ runs on M5 from (8.748, 67.600) to (8.748, 67.728)
  rules: tracks_supply      2980  supply wires and vias on blocked M7 tracks

route-17 keeps the M5 straps at 0.12 um and the M8 straps at 2.0 um, which
adds no shape on M7.

Flow figures
------------

Setup and hold in ps from the flow's own timer (SS setup, FF hold):

================ ============== ==============
Stage            route-16       route-17
================ ============== ==============
clock tree       +44.6 / +7.0   +43.1 / +7.0
global route     +29.1 / +8.1   +28.4 / +7.9
detailed route   +41.5 / +7.4   +40.4 / +6.9
ECO              +41.5 / +11.3  +40.4 / +11.0
================ ============== ==============

Own checks on route-17's final DEF before sign-off: ``check-rules`` (every
count zero, no trunk net left off M6 and M7 after the routes), 
``check-outline`` and ``check-port-nets`` (0 of 1,491 over 25 um) pass.

Sign-off of route-17
--------------------

``make signoff`` in the working build (6 threads, no clean clone) ran the
command on route-17's database. Every check that finished passed: design,
size, structure, placement, grid, crossings, lvs, equiv, rtl, bench (15 of
15), parasitics, electrical, slack (36 of 36), corners, routing, coverage,
drc, macros, gatesim (24 of 24), mutants, power and ir. Its figures:

========================= ===================================================
Figure                    route-17
========================= ===================================================
setup, func SS            +49.4 ps (``u_decompressor/p1_low_q[5]`` to ``p2_field_q[225]``)
setup, shift SS           +601.3 ps
hold, func FF / TT / SS   +11.2 / +18.1 / +32.4 ps
group loop                +62.6 ps (``offset_q[5]`` to ``offset_q``)
dictionary loop           +68.1 ps
``m_axi_wready``          +127.6 ps (route-12 at 1.000 ns: -18.4 ps)
``m_axi_awready``,        +191.6, +193.8, +210.1, +304.7 ps
``arready``, ``pgo_ready``,
``rsp_ready``
IR drop                   2.85% VSS, 1.78% VDD (route-15: 2.92% and 1.88%)
========================= ===================================================

The checks clocks, sdc, constrained and exceptions share a timing audit
that did not end: after 45 minutes its list of ports stood at 321 of
1,455, at ``m_axi_rdata[195]``, as it had in route-15's partial run, and
the run was stopped. The port budgets of ``clk`` took their reference pin
at ``u_axi_master/r_data_q[2*]``, whose clock gate ``m_axi_rvalid`` enables
directly, so the port gated the clock of the reference pin and the timer's
path search from it did not end (release 1.0's reference pin,
``u_decompressor/p1_bits_q[31]``, sat behind an internal enable). A scan of
route-17's database found 98 clock gates whose enable an input port drives:
``m_axi_rvalid`` on the read data, the three AXI4 ready inputs, ``rsp_ready``
and ``pgo_ready`` on their output registers, and ``pgi_valid`` on the page
input's skid and input registers. Synthesis now leaves those registers
with a hold multiplexer (tools/synth.tcl), so no input gates a clock;
route-18 is the flow on that netlist.

route-18 and route-19
---------------------

route-18 is the flow on the netlist without clock gates behind input
ports (82,306 cells at synthesis, 1,001 clock gates). Its ECO stage
stopped on two clock pins over the slew limit, the inputs of the two
buffers under ``u_store_engine/clockgate$_101`` (84.4 and 76.3 ps against
75 ps): the gate stood at the centre of two groups of registers some
70 um apart and drove a long wire to each, and it was already the largest
ICG. route-19 gives a gate whose registers spread wider than 24 um a
copy for each group within that span, each at its group's centre with
the gate's clock, enable and test enable (flow/cts.tcl). The register
clock's gate is left alone, since its output is the source of
``clk_reg``; a first try that split it too timed the CSR's registers on
``clk`` and read -150.8 ps at the tree.

================ ============== ==============
Stage            route-18       route-19
================ ============== ==============
clock tree       +49.0 / +7.0   +34.5 / +7.0
global route     +30.9 / +7.0   see log
detailed route   +35.7 / +7.7   +46.7 / +7.8
ECO              stopped        +46.7 / +10.3
================ ============== ==============

From ``scripts/clock_report.tcl`` on route-19's final database, the
1,340 gates (338 of them copies) stand a median 0.8 um and at most
34.7 um from their registers' centre, and lead them by a median 28.5 ps
and at most 100.8 ps at SS; only the register clock's gate leads by over
60 ps. Insertion delay at SS is 304.3 ps to 348.2 ps (mean 322.0 ps), a
spread of 43.9 ps; at FF 178.6 ps to 205.4 ps. In route-17 107 gates had
led by over 60 ps, up to 133.6 ps.

``check-rules``, ``check-outline`` and ``check-port-nets`` pass on
route-19's final DEF.
