# layout settings, by stage of the flow; the scripts read them from the environment

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis
export LANES ?= 8
export SLVT_MAX_PCT = 28

# floorplan
# The outline is release 2.1's 4:1 core (OUTLINE = 4to1) or release 3.0's
# 2:1 core of the same area (OUTLINE = 2to1); each builds in its own folder.
export OUTLINE ?= 4to1
export CORE_UTILIZATION = 52
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.16
export TAP_DISTANCE = 25
export SIGNAL_LAYERS = M2-M7
export PIN_LAYER_LONG = M5
export PIN_LAYERS_WEST = M4 M6

# macro row, west to east: master, instance pattern, orientation
export MACRO_ROW = \
  fakeram7_64x256 *store*even* MY \
  fakeram7_64x256 *store*odd* R0 \
  fakeram7_256x32 *free_stack* R0 \
  fakeram_256x128 *tag* MY \
  fakeram7_256x256 *data* R0 \
  fakeram_256x64 *link* MY \
  fakeram7_64x256 *load*even* MY \
  fakeram7_64x256 *load*odd* R0

ifeq ($(OUTLINE),4to1)
# outline at RTL freeze: 52% of the frozen netlist's 22,780.9 um2
export CORE_ROWS = 388
export CORE_SITES = 7745
export CORE_ASPECT = 4
# die width over height
export OUTLINE_RATIO = 3.87
# pins: release 1.1's places, layers and order
export RELEASE_OUTLINE = flow/release_1_1_outline.txt
# shares of the free width: west end, the gaps after each macro, east end
export MACRO_GAPS = 10 22 6 6 26 6 6 22 6
# each macro's height above the core's south edge, um
export MACRO_BAND = 0 0 0 0 0 0 0 0
# AXI4 pins stand in the gaps of the macro row
export AXI_PINS = gaps

else ifeq ($(OUTLINE),2to1)
BUILD ?= build/cps_2to1
# 546 rows of 5,545 sites, the grid point of the die area's window that
# rounds to 2:1
export CORE_ROWS = 546
export CORE_SITES = 5545
export CORE_ASPECT = 2
export OUTLINE_RATIO = 2.00
# pins: placed by channel from release 1.1's table on the first pass
# (RELEASE_OUTLINE empty), then read from the table written from that
# layout
export RELEASE_OUTLINE = flow/release_3_0_outline.txt
export PIN_REFERENCE = flow/release_1_1_outline.txt
# edge, ports, and the macros under whose span the channel is centred
# (a comma list of instance patterns, or centre: the die's middle)
export PIN_CHANNELS = \
  south m_axi_w* *store*odd* \
  south m_axi_r* *load* \
  south m_axi_aw*,m_axi_ar*,m_axi_b* centre \
  north pgi_* *store* \
  north pgo_* *load* \
  north cmd_*,rsp_*,clk,core_rst_n,reg_rst_n centre \
  west * centre
# The row stands on a band for the AXI4 master's port registers and
# output buffers, deeper under the W and R register groups at the
# staging pairs; the macros sit flush with the west and east edges.
export MACRO_GAPS = 0 1 1 1 1 1 1 1 0
export MACRO_BAND = 12.96 12.96 6.48 6.48 6.48 6.48 12.96 12.96
# AXI4 pins stand under their macros
export AXI_PINS = under

else
$(error OUTLINE is 4to1 or 2to1, not $(OUTLINE))
endif

# power grid: width and pitch in um of each strap layer. The M5 straps are
# 0.12 um wide, a VDD and VSS pair in every 5.632 um; the M8 straps take
# M8's widest width, 2.0 um. Drop is worst at the south SRAMs, whose
# ground current runs 20 um to 40 um up to the bumps on M9 and M5 alone.
export PDN_STRAP_M5 = 0.12 5.632
export PDN_STRAP_M8 = 2.0 10.8
export PDN_STRAP_M9 = 2.0 6.4
export BLOCKED_M7_EVERY = 4

# placement
export PLACE_DENSITY = 0.50
export PAD_SITES = 1
export PAD_MIN_PINS = 5

# scan
export SCAN_CHAINS = 8
export SCAN_BALANCE_PCT = 10
export SCAN_FLOP = SDFH
export SCAN_EXCLUDE = */stage1_q*
export SCAN_ENABLE_FANOUT = 32
export SCAN_GROUP_UM = 20

# spare cells: groups on a grid of columns by rows over the core, each of
# kind:master:count; the tie cell drives every input, and the flip-flops'
# clock pins join clk
ifeq ($(OUTLINE),4to1)
export SPARE_COLUMNS = 12
export SPARE_ROWS = 3
else
export SPARE_COLUMNS = 9
export SPARE_ROWS = 4
endif
export SPARE_CELLS = tie:TIELOx1_ASAP7_75t_L:1 inv:INVx1_ASAP7_75t_L:2 nand:NAND2x1_ASAP7_75t_L:2 \
  nor:NOR2x1_ASAP7_75t_L:2 aoi:AOI22x1_ASAP7_75t_L:1 oai:OAI22x1_ASAP7_75t_L:1 xor:XOR2x1_ASAP7_75t_L:1 \
  buf:BUFx2_ASAP7_75t_L:1 dff:DFFHQNx1_ASAP7_75t_L:2
export SPARE_REACH_UM = 30

# clock tree and timing repair after it
export CLOCK_LAYERS = M6-M7
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 40
export CTS_BUFFER_DISTANCE = 60
# The SRAMs' inputs need 50 ps of hold at every corner. At a lead of 30 ps
# they took 3,078 of route-20's 7,899 hold buffers, and their worst setup
# at SS still had 104.6 ps; 50 ps of that goes to hold.
export SRAM_CLOCK_LEAD = 80
# a gated SRAM's clock buffer: 35 ps of edge at SS into the 25 fF pin,
# where BUFx8 gives 49 ps for the same delay through gate and buffer
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# a clock gate is copied for each group of its registers within this span
export CLOCK_GATE_SPAN_UM = 24
export REGISTER_CLOCK_GATE = u_clock_reset/u_reg_gate/u_icg
export CLOCK_AHEAD_REACH_UM = 60
# Hold margin on extracted wires: 1 ps between the flow's timer and
# sign-off, 6 ps for the chip's flat timing. Repair by default also pads
# ends that meet it narrowly (route-20 took 1,498 buffers
# for 32 failing ends at global route, 983 in the ECO stage where none
# failed), so each repair keeps to the ends that miss.
export HOLD_MARGIN = 7
# On the same parasitics the flow's timer read hold 1.3 ps better than
# sign-off's (rec-3), so the last repair on the open extractor's wires aims
# this much past HOLD_MARGIN.
export HOLD_TIMER_GAP = 1
# hold repair at the tree, on placement estimates
export HOLD_MARGIN_PLACED = 0
# setup slack that repair after the tree and on the routed database aims
# to keep, for the detailed route and extraction to come
export SETUP_MARGIN = 15
export SLEW_MARGIN = 20

# routing
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 64

# finish
export FILL_CELLS = $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))
