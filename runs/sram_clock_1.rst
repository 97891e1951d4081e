SRAM clock gates in the clock tree
==================================

Run ``sram-clock-1`` is ``make final BUILD=build/cps THREADS=2`` on commit
``c200f8c`` (the flow's SRAM gate placement, with the gated SRAM wrappers
merged), from synthesis to GDS, then ``make clock-report``,
``make check-layout`` on the final DEF (clock slew in both modes at SS, TT
and FF) and ``signoff run signoff/cps_1ghz.toml --only slack``. A first run
on a stub of the gated wrappers (enable from a toggling register, not
committed) is ``sram-clock-stub`` below.

Each wrapper's ``u_clock_gate/u_icg`` (ICGx1) loses its clock pin before the
tree is built. After it, the gate drives a BUFx12f of its own, and both stand
beside the macro's clock pin, outside the halo. The gate hangs on the tree
net whose arrival leads the registers' median by ``SRAM_CLOCK_LEAD`` (30 ps)
plus the gate's and the buffer's delays, as timed from a first feed. The
BUFx12f gives the 25 fF pin an edge of about 35 ps at SS, where BUFx8 gives
49 ps for the same delay through gate and buffer. The clock tree stage
logged::

  cts: u_tec\/u_data_ram\/u_clock_gate\/u_icg on clknet_7_5_0_clk, clock 265.9 ps, SRAM pin 342.0 ps, 27.9 ps ahead of the registers' median 369.9 ps
  cts: u_link_cache\/u_link_ram\/u_clock_gate\/u_icg on clknet_7_13_0_clk, clock 272.2 ps, SRAM pin 354.1 ps, 15.8 ps ahead of the registers' median 369.9 ps

The clock report on the final database (leads over the registers' mean
arrival, 364.7 ps at SS and 219.9 ps at FF; enable setup at SS, input hold
at FF):

======================== ========= ========= ========= ========= ======== ========
SRAM                     pin lead  gate lead pin lead  gate lead enable   input
                         SS (ps)   SS (ps)   FF (ps)   FF (ps)   setup    hold FF
======================== ========= ========= ========= ========= ======== ========
free stack               23.6      106.2     18.7      60.9      +313.6   +17.8
link cache               17.0      99.7      15.5      57.5      +263.6   +18.5
load engine, even bank   18.4      101.8     17.4      59.5      +529.5   +17.3
load engine, odd bank    46.4      119.8     33.6      71.9      +373.8   +18.3
store engine, even bank  31.1      112.2     23.8      65.3      +436.5   +17.4
store engine, odd bank   39.1      115.9     26.9      66.6      +426.6   +18.2
translation cache data   27.6      106.1     19.5      60.0      +159.0   +17.3
translation cache tags   27.8      107.3     21.3      62.0      +212.2   +17.4
======================== ========= ========= ========= ========= ======== ========

The leads miss the 30 ps aim by up to 16 ps, since the tree's nets within
60 um of a macro arrive in steps of about one buffer's delay. Sign-off's
slack group passed (36 of 36): setup +43.2 ps at SS (``m_axi_rvalid`` to
``u_axi_master/r_data_q[24]``, the same path as route-20's), hold +8.2 ps
at FF (a scan hop), the worst gate enable +174.7 ps at SS
(``u_cmd/alloc_tag[3]`` to ``u_tec/u_data_ram/u_clock_gate/u_icg/ENA``),
the worst SRAM input hold +15.8 ps at FF (``u_tec/u_data_ram/u_mem/wd_in[83]``)
and the worst SRAM input setup +101.2 ps at SS (``u_tec/u_data_ram/u_mem/ce_in``).

Before and after
----------------

=============================== =============== ================ ===============
Figure                          route-20        sram-clock-stub  sram-clock-1
=============================== =============== ================ ===============
setup, flow's ECO stage, SS     +46.7 ps        +52.9 ps         +37.2 ps
hold, flow's ECO stage, FF      +10.3 ps        +11.3 ps         +8.6 ps
routing violations              0               0                0
hold buffers                    7,899           5,464            5,416
hold buffers at SRAM inputs     1,481           500              338
clock slew SS / TT / FF         67.8 / 59.6 /   60.6 / 51.6 /    58.1 / 50.7 /
                                57.8 ps         49.2 ps          49.2 ps
SRAM clock pin slew, SS         38.1 ps         27.0 ps          27.3 ps
insertion delay, SS, mean       322.0 ps        299.0 ps         364.7 ps
placed cell area                15,947 um2      15,646 um2       15,904 um2
=============================== =============== ================ ===============

Hold buffers at SRAM inputs are those whose chain of hold buffers ends on
an SRAM pin in the final DEF; the hold report's own class counts fewer,
since it classes a buffer by its check's failure on placement estimates.
The clock tree of sram-clock-1 came one to three levels deeper than the
stub's (path depth 11 to 13 against 9 to 10, for a different netlist),
which moved the insertion delay; its cause was not looked into.

Release 2.0's worst clock slew
------------------------------

Route-20's worst clock pin, 67.8 ps at SS on ``u_free_stack/clockgate$_57/CLK``,
is the far end of the leaf ``clknet_leaf_164_clk``. Its buffer stands at
(263.0, 25.6) and drives seven clock gates, four in the east group near it
and three 40 um to the west, the farthest 59.9 um away (x plus y), where
the median leaf reaches 6.2 um. The tree builder sized the leaf for seven ICGx1
clock pins, and setup repair after the tree then sized four of the gates to
ICGx8DC, whose clock pin is 5.75 fF against 2.14::

  clknet_leaf_164_clk  Pin capacitance: 18.17-29.40  Wire capacitance: 16.48  (M6 46.3 um, M7 34.4 um)
  clkbuf_leaf_164_clk/Y             BUFx16f  slew 48.0 ps
  u_tec/clockgate$_15_copy1/CLK     ICGx1    slew 66.2 ps
  u_free_stack/clockgate$_57/CLK    ICGx8DC  slew 67.8 ps
  u_tec/clockgate$_44_copy1/CLK     ICGx3    slew 64.1 ps
  u_load_engine/clockgate$_190/CLK  ICGx8DC  slew 51.4 ps

The ECO's clock slew step raised the buffer from BUFx12f to BUFx16f, the
largest, and the far pins stayed over its 60 ps aim. In sram-clock-1 the
same pattern gives the worst pin again, 58.1 ps on
``u_load_engine/u_stage/clockgate$_55/CLK`` (a leaf of six ICGx8DC gates
over 47 um). Two trials on the stub were not taken into the flow: a
sink cluster span of 30 um in the tree builder cut the farthest leaf reach
from 52.5 to 41.7 um but added 64 clock buffers and cost 7 ps of setup at the
tree, and keeping repair off the ICG*DC sizes gave a worst clock slew of
50.8 ps at SS, 113 um2 less cell area and setup +40.0 ps against +52.9 ps.

``make check-rules`` on the final DEF passed (every count zero: 401 trunk
and branch nets on M6 and M7 with double spacing, the eight gate-to-buffer
nets among them). Not run: the sign-off beyond its slack group (clocks,
electrical, sdc and the rest), equivalence, views and the other own checks.
