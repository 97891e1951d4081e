Drumlin-CPS integration notes
=============================

The chip carries four ``cps`` slices, one per DDR5 channel. Each stands
between the tiering engine on its north side and the channel's memory
controller on its south side, so its outline is a 4:1 rectangle with the
long edges north and south. The views handed over are the GDS, the routed
database as DEF, the scan-inserted netlist, parasitics as SPEF for each
corner, a LEF abstract and Liberty timing views, and the constraints of both
modes.

Pin sides
---------

============================== ====== ======= ===============================
Ports                          Edge   Layers  Placement
============================== ====== ======= ===============================
pgi_*                          north  M5      over the compressor, west half
cmd_*, rsp_*                   north  M5      mid-edge
clk, core_rst_n, reg_rst_n     north  M5      mid-edge
pgo_*                          north  M5      over the decompressor, east half
m_axi_w*                       south  M5      beside the store staging SRAMs
m_axi_aw*, m_axi_ar*, m_axi_b* south  M5      centre channel of the macro row
m_axi_r*                       south  M5      beside the load staging SRAMs
s_axil_*, reg_clk_phase        west   M4, M6
scan_*                         west   M4, M6
============================== ====== ======= ===============================

Clock and reset entry
---------------------

``clk`` enters at the middle of the north edge. The register clock
``clk_reg`` is made inside the slice by a clock gate that passes every other
pulse of ``clk``, so it needs no pin and no balancing at the top level. The
AXI4-Lite port is timed on ``clk_reg``: its input and output delays are
1.06 ns of the 2.352 ns register period, counted from the mean clock arrival
at the slice's registers. A controller that drives the register port from
``clk`` aligns its transfers with ``reg_clk_phase``, which is high in the
core cycle that ends on a rising edge of ``clk_reg``, or holds each change
for two core cycles.

``core_rst_n`` and ``reg_rst_n`` may be asserted asynchronously. Each is
released through synchronizers inside the slice, ``clk`` must run while
either is low, and each must stay low for its minimum length (4 cycles of
``clk`` for the core reset, 8 for the register reset). At power-up and after
a scan test the chip's reset controller asserts both and releases
``core_rst_n`` at least 8 cycles of ``clk`` after ``reg_rst_n`` falls, so
that the core loads a known configuration. The register port's master is
reset with ``reg_rst_n``, since a transfer that the slice has not completed
when its register domain enters reset is lost.

A register reset holds the register clock gate open, so ``clk_reg`` runs at
the core rate for a few cycles while the register domain is held in reset.
It runs at half rate again from the seventh ``clk`` edge after ``reg_rst_n``
rises, and the register domain leaves reset on the eleventh. The phase of
``clk_reg`` is set at the end of every register reset, so a register
controller that tracks the phase reads ``reg_clk_phase`` after each one.

AXI4 reset
----------

The AXI4 master is reset by ``core_rst_n``. AXI4 requires both ends of a
port to be reset together, so the memory controller's port on this slice
takes the same reset. Outstanding transactions are dropped by both ends.

Power feed
----------

Supply straps run on M8 and M9, and the standard-cell rails on M1 and M2.
The static IR-drop figure assumes one bump a rail every 50 um in each
direction over the block, each taken as the points of the M9 straps under a
16 um pad. The drop limit of 3% is the slice's alone; the chip's own drop
to the bumps adds to it.

Reserved routing
----------------

Every fourth M7 track over the slice is kept free for the chip's routing,
and the slice routes no signal above M7.

Hand-off views
--------------

``make views`` writes the views into ``views/`` of the build folder, from
the final database of the flow. Each timing view and its parasitics come
from a session that has only that corner's libraries loaded, with the clock
tree propagated and the wires extracted with the kit's RC rules.
``manifest.txt`` gives the checksum of the database and the checkout that
the views were made from, and of each view.

================ ============================================= =================
File             Contents                                      Corner
================ ============================================= =================
cps.gds          layout with the cells merged                  \-
cps.def          routed database                               \-
cps.lef          abstract with outline, pins and obstructions  \-
cps.v            netlist with scan, without fill, tap and      \-
                 decap cells and without supply pins
cps_ss.lib       timing view                                   SS, 0.63 V, 100 C
cps_tt.lib       timing view                                   TT, 0.70 V, 25 C
cps_ff.lib       timing view                                   FF, 0.77 V, 0 C
cps_ss.spef      parasitics                                    SS
cps_tt.spef      parasitics                                    TT
cps_ff.spef      parasitics                                    FF
cps.sdc          functional constraints                        \-
cps_shift.sdc    scan shift constraints                        \-
================ ============================================= =================

The abstract closes every layer that the slice uses over the whole
outline, except the reserved M7 tracks. Each of these is left open from
the wire edge of one neighbouring track to that of the other, so the chip
can route on it at the normal spacing.

The timing views describe the functional mode, so scan_en and scan_mode
are held at 0 and have no arcs. The register port's checks and arcs refer
to ``clk``, because ``clk_reg`` is made inside the slice, so the top level
must time them as multicycle paths of two core periods, the register
clock's period. The tied outputs (the AXI4 burst type and size, and the reserved
response bits) have no arcs. The setup and hold checks and the minimum
period include the slice's own 5% OCV, and the minimum period its setup
uncertainty too. The clock latency and the clock-to-output arcs carry
neither, so the top level derates them itself.

Caveats:

- The SRAMs have a typical view only, which every corner uses, with a 10%
  derate. No port arc passes through an SRAM, since every port is
  registered next to its pin, but a view's minimum period is an estimate
  wherever an SRAM path sets it.
- The kit's RC rules have one corner, so the three SPEF files carry the
  same resistance and capacitance.
- The GDS has empty SRAM cells, because the kit ships no layout for them.
- The views are only as current as the final database. They come from the
  run that wrote it, and a later change of the RTL or the flow reaches
  them only when the flow runs again.
- ``cps.sdc`` and ``cps_shift.sdc`` take the port budgets from the mean
  clock arrival at the slice's registers. The procedure that measures it is
  part of the sign-off installation (``sdc.tcl``), which must be present
  where the constraints are read.
