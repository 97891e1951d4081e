Drumlin-CPS integration notes
=============================

The chip carries four ``cps`` slices, one per DDR5 channel. Each stands
between the tiering engine on its north side and the channel's memory
controller on its south side, so its outline is a rectangle with the long
edges north and south: 422.55 um by 109.08 um (4:1, release 2.2) or
303.75 um by 151.74 um (2:1, release 3.0, section Release 3.0). Main's
layouts of both outlines mend the LOAD's status (section The LOAD report
mend). The
views handed over are the GDS, the routed database as ODB and DEF, the
scan-inserted netlist, parasitics as SPEF for each corner, a LEF abstract,
Liberty timing views of the functional and the scan shift mode, and the
constraints of both modes.

Pin sides
---------

Every signal pin lies on the north, south or west edge. The spans give the
first and last pin centre along the edge, from the west corner on the long
edges and from the south corner on the west edge. The table is printed by
``scripts/pin_table.py`` from the DEF of route-7 (commit 455fa00), the
release run.
``make check-views`` holds the abstract's pins to the DEF's, pin by pin.

============================== ==== ===== ====== ================== ================================
Ports                          Pins Edge  Layers Span (um)          Placement
============================== ==== ===== ====== ================== ================================
pgi_*                          259  north M5     21.372 to 80.796   over the compressor, west half
cmd_*, rsp_*                   164  north M5     187.356 to 235.260 mid-edge
clk, core_rst_n, reg_rst_n     3    north M5     210.300 to 210.492 mid-edge
pgo_*                          259  north M5     342.204 to 407.004 over the decompressor, east half
m_axi_w*                       291  south M5     66.012 to 96.540   beside the store staging SRAMs
m_axi_aw*, m_axi_ar*, m_axi_b* 126  south M5     188.124 to 209.532 centre channel of the macro row
m_axi_r*                       265  south M5     333.660 to 368.316 beside the load staging SRAMs
s_axil_*, reg_clk_phase        107  west  M4, M6 69.372 to 80.604
scan_*                         18   west  M4, M6 0.732 to 108.348
============================== ==== ===== ====== ================== ================================

Clock and reset entry
---------------------

``clk`` enters at the middle of the north edge. The register clock
``clk_reg`` is made inside the slice by a clock gate that passes every other
pulse of ``clk``, so it needs no pin and no balancing at the top level. The
AXI4-Lite port is timed on ``clk_reg``: its input and output delays are 1.06
ns of the 2.352 ns register period in release 1.x and 0.90 ns of 2.0 ns in
the 1 GHz grade, counted from the mean clock arrival at the slice's
registers. The register port's master qualifies its transfers by
``reg_clk_phase``, which is high in exactly the core cycles that end on a
rising edge of ``clk_reg``, or is clocked by a clock aligned to it. A master
that serves several slices qualifies each slice by that slice's own
``reg_clk_phase``.

``core_rst_n`` and ``reg_rst_n`` may be asserted asynchronously. Each is
released through synchronizers inside the slice, ``clk`` must run while
either is low, and each must stay low for its minimum length (4 cycles of
``clk`` for the core reset, 10 for the register reset). At power-up and after
a scan test the chip's reset controller asserts both and releases
``core_rst_n`` at least 9 cycles of ``clk`` after ``reg_rst_n`` falls, so
that the core loads a known configuration. These lengths count from the
later of the pin's fall and the first functional ``clk`` edge, which after a
scan test is the first edge with ``scan_mode`` low. At other times the two
resets may overlap in any order, since software runs INIT after either. The
register port's master is reset with ``reg_rst_n``, since a transfer that
the slice has not completed when its register domain enters reset is lost.

A register reset holds the register clock gate open, so ``clk_reg`` runs at
the core rate while the register domain is held in reset, and
``reg_clk_phase`` is high in every cycle of that time. From the seventh
``clk`` edge after ``reg_rst_n`` rises ``clk_reg`` runs at half rate again,
the port's ready outputs rise on the eleventh, and the first transfer can
complete on the thirteenth. The master starts no transfer until
``reg_clk_phase`` has been low once after the reset. The phase of
``clk_reg`` is set by the edge at which the slice sees ``reg_rst_n`` rise,
so the slices that share the pin keep one phase only if the reset
controller releases it from a flip-flop on ``clk`` with the setup time met
at every slice.

In scan mode the register clock gate is held open by ``scan_mode``, in
shift and in capture alike, and capture runs at the tester's clock.

AXI4 reset
----------

The AXI4 master is reset by ``core_rst_n``. AXI4 requires both ends of a
port to be reset together, so the memory controller's port on this slice
takes the same reset. Outstanding transactions are dropped by both ends.

Power feed
----------

Supply straps run on M5, M8 and M9, and the standard-cell rails on M1 and
M2. The M5 straps are a VDD and VSS pair of 0.12 um in every 5.632 um across
the core, tied to M2 and M8. The M8 straps tie them to M9, whose straps (a
pair of 2.0 um in every 6.4 um) are the block's supply pins.
The static IR-drop figure assumes one bump a rail every 50 um in each
direction over the block, each taken as the points of the M9 straps under a
16 um pad. On route-7 sign-off read a static drop of 2.51% (17.6 mV) on
VSS, worst at the free stack's SRAM, and 1.61% (11.3 mV) on VDD, worst at
the load staging SRAMs, with the workload's power at TT (91.4 mW, 61.4 mW
of it in the SRAMs, whose views are typical only). Release 1.1 (route-12)
read the same 2.51% on VSS. The drop limit of 3% is the slice's alone;
the chip's own drop to the bumps adds to it.

Reserved routing
----------------

The slice routes no signal above M7. Every fourth M7 track over the slice
is kept free for the chip's routing: the tracks at x = 0.016 um + k x
0.256 um (k = 0 to 1650) from the slice's west edge, 1651 tracks in all,
on the M7 pitch of 0.064 um. The floorplan blocks them in the routed
database, and the abstract leaves each of them open over the full height,
one wire width and one spacing each side. No other M7 track fits a wire
in the abstract, and the read-back check confirms both.

The reserved tracks stay on the chip's M7 grid only when the slice stands
in R0 or MX with its own grid (first track 0.016 um from the west edge) on
the chip's. The width is not a whole number of pitches (422.55 um is
6602.3 pitches), so in MY or R180 the reserved tracks fall between the
chip's.

Scan
----

Every flip-flop except the first stages of the synchronizers is a scan
flop, in eight chains stitched by location. The shift clock is ``clk``, at
up to 100 MHz, and ``scan_mode`` holds the register clock gate open, so
every scan flop shifts on the rising edge of ``clk``. The scan flop
passes its inverted output to the next, so a chain of odd length delivers
the complement of what was shifted in.

Each table gives the chain list that the scan stitch wrote for the
release's layout, taken from the release run or from a rebuild of the
release's commit. Its lengths agree with the release run's scan shift
check (``make check-scan``).

Release 2.0, 4:1 outline (route-20, commit ``053c119``), 19,024 scan flops:

===== ============ ============= ===== ============
Chain Input        Output        Flops Output sense
===== ============ ============= ===== ============
0     scan_in[0]   scan_out[0]   2378  true
1     scan_in[1]   scan_out[1]   2378  true
2     scan_in[2]   scan_out[2]   2378  true
3     scan_in[3]   scan_out[3]   2378  true
4     scan_in[4]   scan_out[4]   2378  true
5     scan_in[5]   scan_out[5]   2378  true
6     scan_in[6]   scan_out[6]   2378  true
7     scan_in[7]   scan_out[7]   2378  true
===== ============ ============= ===== ============

Main's 2:1 layout (route-33, commit ``6240c98``) and release 2.2, 4:1
outline (route-34, same commit), 19,032 scan flops each:

===== ============ ============= ===== ============
Chain Input        Output        Flops Output sense
===== ============ ============= ===== ============
0     scan_in[0]   scan_out[0]   2379  inverted
1     scan_in[1]   scan_out[1]   2379  inverted
2     scan_in[2]   scan_out[2]   2379  inverted
3     scan_in[3]   scan_out[3]   2379  inverted
4     scan_in[4]   scan_out[4]   2379  inverted
5     scan_in[5]   scan_out[5]   2379  inverted
6     scan_in[6]   scan_out[6]   2379  inverted
7     scan_in[7]   scan_out[7]   2379  inverted
===== ============ ============= ===== ============

Release 2.1, 4:1 outline (route-21, commit ``e32fc4c``), and release 3.0,
2:1 outline (route-32, commit ``01f815f``), 19,030 scan flops each:

===== ============ ============= ===== ============
Chain Input        Output        Flops Output sense
===== ============ ============= ===== ============
0     scan_in[0]   scan_out[0]   2379  inverted
1     scan_in[1]   scan_out[1]   2379  inverted
2     scan_in[2]   scan_out[2]   2379  inverted
3     scan_in[3]   scan_out[3]   2378  true
4     scan_in[4]   scan_out[4]   2379  inverted
5     scan_in[5]   scan_out[5]   2379  inverted
6     scan_in[6]   scan_out[6]   2379  inverted
7     scan_in[7]   scan_out[7]   2378  true
===== ============ ============= ===== ============

The test mode settings are:

============= ========== ======== =========== ===========
Mode          scan_mode  scan_en  ``clk``,    ``clk``,
                                  release 1.x 1 GHz grade
============= ========== ======== =========== ===========
functional    0          0        1.176 ns    1.000 ns
scan shift    1          1        10 ns       10 ns
============= ========== ======== =========== ===========

In the functional mode both controls must be tied low at the top level.
In scan shift the scan ports have 4.0 ns of the 10 ns period, counted from
the mean clock arrival at the slice's registers like the functional
budgets, and every other port except the clock, the resets and the two
controls has the same budget. A capture cycle (``scan_en`` low with
``scan_mode`` high) has no constraints of its own, and no view describes
it.

Spare cells
-----------

From release 2.1 the slice holds 36 groups of spare cells for metal-only
fixes, on a grid of 12 columns by 3 rows over the core (pitch 34.85 um by
34.92 um, groups under an SRAM moved beside or above it), so that every
point of the standard-cell rows lies within 30 um of a group. The cells of
a group are named ``spare_COLUMN_ROW_KINDINDEX``, column 0 at the west and
row 0 at the south, with kinds ``tie``, ``inv``, ``nand``, ``nor``,
``aoi``, ``oai``, ``xor``, ``buf`` and ``dff``, and the specification lists
the cells. Every input of a group is tied low through the group's own
TIELOx1 (net ``spare_COLUMN_ROW_tie``), and a fix frees the inputs it uses
from that net. The two DFFHQNx1 of each group are clocked on ``clk`` from
leaves of the slice's tree, with D tied low and QN open, and are on no scan
chain. The spares are in the hand-off netlist and GDS. They reach no
port, so the timing views carry no arc of theirs.

A review of a planned metal-only change (a STATUS.IDLE that would also
cover the command input buffer, withdrawn before it was built) gives the
ECO team three points for the next one:

- ``make check-spares`` refuses a spare whose input has left its tie net
  or whose output drives a load, so as it stands any layout with a
  metal-only change fails ``make signoff``. The change must bring its list
  of used spares for the check to take, and the check holds every other
  spare as before.
- The sources and the loads of a new term can lie far apart. That change
  needed a term from the input buffer's flip-flops near ``cmd_valid`` (x
  of about 190 um) for the STATUS read path near the west edge, about 150
  um away. Cutting the net at the register block's loads would have taken
  a new net of 80 to 170 um (15 to 30 fF) on an INVx1, at or over the
  transition limit at SS, and a tap of that length on a scan flip-flop's
  output costs that path about 5 ps per fF. The term is best formed in the
  group nearest its sources, with the existing net cut once where its
  branch toward the far loads leaves and that branch driven through the
  group's buffer if it is long. The net's branches and layers are read
  from the routed DEF before the cut is planned.
- The change's count of rerouted nets includes each group's tie net that
  it touches, and every statement of the interface that rests on the
  changed signal is checked again. With that change, "INIT starts when
  STATUS.IDLE is 1" would no longer have held.

Hand-off views
--------------

``make views`` writes the views into ``views/`` of the build folder, from
the final database of the flow. Each corner and mode has a session of its
own, with only that corner's libraries loaded, the clock tree propagated
and the wires extracted with the kit's RC rules. ``manifest.txt`` names the
database and the checkout (``git describe``) that the views were made from,
and gives the SHA-256 checksum of each view.

===================== ============================================= =================
File                  Contents                                      Corner
===================== ============================================= =================
cps.gds               layout with the cells merged                  \-
cps.odb, cps.def      routed database                               \-
cps.lef               abstract with outline, pins and obstructions  \-
cps.v                 netlist with scan, without fill, tap and      \-
                      decap cells and without supply pins
cps_ss.lib            timing view, functional mode                  SS, 0.63 V, 100 C
cps_tt.lib            timing view, functional mode                  TT, 0.70 V, 25 C
cps_ff.lib            timing view, functional mode                  FF, 0.77 V, 0 C
cps_scan_shift_ss.lib timing view, scan shift mode                  SS
cps_scan_shift_tt.lib timing view, scan shift mode                  TT
cps_scan_shift_ff.lib timing view, scan shift mode                  FF
cps_ss.spef           parasitics                                    SS
cps_tt.spef           parasitics                                    TT
cps_ff.spef           parasitics                                    FF
cps_func_ss.sdc       functional constraints                        SS
cps_func_tt.sdc       functional constraints                        TT
cps_func_ff.sdc       functional constraints                        FF
cps_scan_shift_ss.sdc scan shift constraints                        SS
cps_scan_shift_tt.sdc scan shift constraints                        TT
cps_scan_shift_ff.sdc scan shift constraints                        FF
===================== ============================================= =================

The timing views of the functional mode hold ``scan_en`` and ``scan_mode``
at 0, and those of the scan shift mode hold both at 1 with ``clk`` at
10 ns, so the two controls have no arcs in either. The tied outputs (the
AXI4 burst type and size, and response bits 63 to 40) have no arcs either.
The register port's checks and arcs refer to ``clk``, because ``clk_reg``
is made inside the slice, so the top level must time them as multicycle
paths of two core periods, the register clock's period. The setup and
hold checks and the minimum period include the slice's own 5% OCV, and
the minimum period its setup uncertainty too. The clock latency and the
clock-to-output arcs carry neither, so the top level derates them itself.
The views were written with no driving cell on ``clk``, so the top level's
own clock driver counts once.

The constraints are written from ``constraints/`` by the views' sessions
and read in any SDC timer, without the sign-off installation. The source
constraints place each port budget at the mean clock arrival at the
slice's registers. The hand-off files give the same budgets as plain
delays from the ``clk`` pin, resolved by the timer on the final database
at each corner, so each corner has its own file. Delays on ``clk_reg``
carry ``-source_latency_included``, because the resolved figure already
holds the latency from ``clk`` to the register clock gate.

``make check-views`` reads the views back, and ``make signoff`` runs it
after the other checks. It checks every file against the manifest,
reads the SS hand-off files in a second timer (OpenROAD, against
``cps.v``) without a warning, compares the abstract's outline, pins, sides and layers with the DEF,
finds room for a wire on every reserved M7 track of the abstract and on no
other, and looks for an arc or a check at every port of each timing view.
It then times the slice's final database at SS with the SS parasitics,
under each hand-off file and under the source constraints (in the views'
session), and once more with every port timed from ``clk`` at points of
the SS view's tables: an ideal clock, 20 ps at the inputs and 46.08 fF at
the outputs. The SS view, in a wrapper at the same points, must give
every port's setup and hold slack within 2 ps of the block's.

The tolerance is derived as follows. The clock and input points are points
of every table, so only the tables' rounding (0.01 ps) remains there. At
the outputs the timer adds the view's own pin capacitance (up to 3.5 fF)
to the load, on a stretch of the tables that their slopes on either side
of 46.08 fF show to be straight within 0.06 ps. The offset of the late
clock-to-output arcs (below) adds up to 1.3 ps. The sum, 1.4 ps, is
rounded up to 2 ps, an order below the faults that the comparison is
meant for, such as a view from another corner, mode or derate.

On route-7's views (commit 455fa00), the release run, the check passed:

========= ====================================================================
Part      Result
========= ====================================================================
manifest  every checksum matches
sdc       both SS hand-off files read in OpenROAD without a warning
outline   422.55 um by 109.08 um, as in the DEF
pins      1,492 pins (685 north, 682 south, 125 west), each as in the DEF
tracks    1,651 M7 tracks open, every fourth of 6,602, each blocked in the DEF
arcs      every port of the six timing views (2,912 arc sets each), but the
          tied outputs and the held controls
hand-off  inputs within 0.001 ps of the source constraints, outputs up to
          46.5 ps stricter (bound 47.3 ps), in both modes
timing    2,908 port slacks within 1.98 ps of the block (``s_axil_wdata[0]``,
          setup)
========= ====================================================================

The worst port of the timing part is an input, which the derivation of the
tolerance above does not foresee, and it lies 0.02 ps inside the tolerance.
Seven inputs read from 1.38 ps to 1.98 ps more setup slack in the SS view
than in the block: ``s_axil_wdata[0]`` to ``[4]``, ``s_axil_wdata[7]`` and
``s_axil_wstrb[0]``. They are the inputs with the largest pin capacitance
in the view (10.5 fF to 14.8 fF, against 4.3 fF or less at every other
input). On each of them timing repair replaced the port's input buffer by
a buffer of its own that it placed 50 um to 60 um from the pin (read from
the DEF), so the port's net runs that far on M5 and M6. Every other input
agrees within 0.47 ps. The cause inside the timing model was not isolated;
the offset follows the capacitance of the port's net. The view is optimistic on these
seven, so the top level keeps 2 ps of setup margin on them at SS. The
tolerance stays at 2 ps, and a later layout that moves these nets can fail
the check on them.

A view written with twice the slice's OCV (the case of ``make
check-faults-views``, which ``make signoff`` runs) failed the timing part
on route-7, with 1,410 port slacks off by up to 35.5 ps.

Release 1.1's views, written from route-12's final database, passed the
check as well (CHECK VIEWS PASS). Their worst port differs from the block
by -1.30 ps (``m_axi_wdata[229]``, setup), within the 2 ps tolerance, and
the double-OCV view was refused.

Caveats:

- The SRAMs have a typical view only, which every corner uses, with a 10%
  derate. No port arc passes through an SRAM, since every port is
  registered, but a view's minimum period is an estimate
  wherever an SRAM path sets it.
- The late clock-to-output arcs of the views read up to 1.3 ps more than
  the slice's own timing of the same paths at SS (0.33 ps to 1.28 ps on
  route-7), which errs on the safe side. For ``s_axil_bresp[1]`` on
  route-5 the offset was 1.17 ps rising and 1.05 ps falling at every load of its
  tables, so it is no interpolation error. The early arcs agree within 0.05 ps, and the
  input checks as the timing part above gives.
- An output budget in the hand-off constraints loses the common clock
  path credit that the timer gave against the reference register, so it
  is stricter than the source's by up to that register's spread of early
  and late clock arrival (47.3 ps at SS on route-7).
- The source constraints bound each reset from its pin to its synchronizer
  by one core period (1.176 ns, or 1.000 ns in the 1 GHz grade) without
  clock latency, which a timing view cannot express. In the views a reset
  has a setup check against ``clk`` and no hold check.
- The kit's RC rules have one corner, so the three SPEF files carry the
  same resistance and capacitance.
- The GDS has empty SRAM cells, because the kit ships no layout for them.
- The views are only as current as the final database. They come from the
  run that wrote it, and a later change of the RTL or the flow reaches
  them only when the flow runs again.

The 1 GHz grade
---------------

Release 2.0 is a 1 GHz grade of the slice with release 1.1's function.
Its outline, pins, pin order, pin sides and layers, reserved M7 tracks
and macro row are release 1.1's, so the chip's floorplan takes either
grade unchanged, and it is handed over with the same set of views. Only
the clocks and the budgets that scale with them change:

=================================== ==================== ====================
Item                                Release 1.x          Release 2.0
=================================== ==================== ====================
``clk``, functional mode            1.176 ns             1.000 ns
``clk_reg``, functional mode        2.352 ns             2.000 ns, divided
                                                         from ``clk`` as
                                                         before
``cmd_*``, ``rsp_*``, ``pgi_*``,    470 ps               400 ps
``pgo_*`` and ``reg_clk_phase``
``m_axi_*``                         590 ps               500 ps
``s_axil_*``                        1.06 ns of 2.352 ns  0.90 ns of 2.0 ns
``core_rst_n``, ``reg_rst_n`` to    1.176 ns             1.000 ns
their synchronizers, max delay
scan shift                          10 ns, 4.0 ns at     unchanged
                                    the ports
=================================== ==================== ====================

The budgets count from the mean clock arrival at the slice's registers, as
in release 1.x, and the uncertainty (35 ps setup, 8 ps hold) is the same.

One thing is seen differently at the pins. The ready inputs of the
channels that the slice drives (``m_axi_awready``, ``m_axi_wready``,
``m_axi_arready``, ``s_axil_rready``, ``s_axil_bready``, ``pgo_ready`` and
``rsp_ready``) reach, through at most one gate, the load enables of the slice's
flip-flops. From release 2.1 no input port reaches the enable of a clock
gate (in release 2.0 six gates that synthesis inferred on the command
input's spare entry took ``cmd_valid``). The outputs of those
channels are still driven from flip-flops, and every other input is
registered at its pin. The top level gives these ready inputs the port
budget of the table (500 ps on AXI4, 400 ps north, 0.90 ns on AXI4-Lite),
and the slice takes the rest of the cycle for the gate and the enable's
setup. Their setup checks in the timing views therefore hold that gate and
the load enable's multiplexer, and are larger than at an input that goes
straight to a flip-flop. The behaviour at the pins is release 1.1's, cycle
for cycle, wherever the interface document states it.

The static drop at 1 GHz read 2.92% on VSS with release 1.1's grid
(route-15), worst at the south SRAMs, whose ground current runs north to
the bumps, and 2.84% with the grade's M8 straps widened from 1.6 um to
2.0 um (route-20), at the workload's 107.0 mW at TT with the SRAMs'
power scaled to 1 GHz. The bumps assumed in the section Power feed stay,
since the chip's bumps do not change with the grade.

The grade's views come from route-20's final database by ``make views``,
in the set and form of the section Hand-off views. Their read-back
passed: the SS view's 2,908 port slacks agree with the block's within
0.77 ps (``m_axi_arvalid`` setup), against a tolerance of 2 ps, and the
fault case of a view written with double OCV is refused. Every port net
of the grade is within 25 um of its first buffer.

Release 2.1
-----------

Release 2.1 is the 1 GHz grade with less power and area. Its ports,
clocks, budgets, outline, pins, reserved tracks, macro row and views are
release 2.0's, so the chip takes it in place of release 2.0 unchanged.
Its scan chains differ in length and output sense (section Scan). Every
valid, ready and payload while its valid is high behaves
cycle for cycle as in release 2.0. A payload output may hold its last
value while its valid is low, which the interface allows. The slice draws
88.7 mW at TT in the workload, against 107.0 mW, and the static drop reads
1.85% at that power with the same grid and bumps (route-21).

The views come from route-21's final database by ``make views``. Their
read-back passed: the SS view's 2,908 port slacks agree with the block's
within 0.74 ps (``m_axi_wdata[117]`` setup), against 2 ps, and the fault
case is refused.

Release 3.0, the 2:1 outline
----------------------------

Release 3.0 is the 1 GHz grade for a chip that gives each slice a squarer
place between the same neighbours: the tiering engine to the north and
the channel's memory controller to the south. Its ports, clocks, budgets,
cycle figures and behaviour are release 2.1's, and only the outline,
the pin places and the layout change. The die is 303.75 um by
151.74 um (46,091.0 um2, ratio 2.0018), with the same 2.16 um margins,
pin layers and sides: north the command, response and page ports with the
clock at mid-edge, south AXI4, west AXI4-Lite and scan. Each channel keeps
release 2.1's order and pitch, so only its place along the edge moves.
The table is printed by ``scripts/pin_table.py --outline 2to1`` from the
DEF of route-32, the release run, and the outline's own table is
flow/release_3_0_outline.txt.

============================== ==== ===== ====== ================== ================================
Ports                          Pins Edge  Layers Span (um)          Placement
============================== ==== ===== ====== ================== ================================
pgi_*                          259  north M5     12.204 to 71.628   over the compressor, west end
cmd_*, rsp_*                   164  north M5     127.932 to 175.836 mid-edge
clk, core_rst_n, reg_rst_n     3    north M5     150.876 to 151.068 mid-edge
pgo_*                          259  north M5     229.308 to 294.108 over the decompressor, east end
m_axi_w*                       291  south M5     49.788 to 80.316   under the odd store staging SRAM
m_axi_aw*, m_axi_ar*, m_axi_b* 126  south M5     128.700 to 150.108 under the tag and data SRAMs
m_axi_r*                       265  south M5     244.380 to 279.036 under the load staging pair
s_axil_*, reg_clk_phase        107  west  M4, M6 90.684 to 101.916
scan_*                         18   west  M4, M6 22.044 to 129.660
============================== ==== ===== ====== ================== ================================

Power feed. The bump rule is release 2.1's, one bump a rail every 50 um
each way from the die's lower-left corner: VDD at (25 + 50i, 25 + 50j) um
and VSS at (50 + 50i, 50 + 50j) um, 18 bumps of each rail on this die
(VDD columns at 25 to 275 um and rows at 25, 75 and 125 um; VSS columns
at 50 to 300 um and rows at 50, 100 and 150 um). Sign-off takes the
points of the M9 straps under each bump's 16 um pad as the feed.

Views. ``make views OUTLINE=2to1`` builds the same set of views as for
release 2.1 from the derivative's final database, in build/cps_2to1/views.
On route-32 their read-back passed: the SS view's 2,908 port slacks agree
with the block's within 1.02 ps (``m_axi_wdata[168]`` setup), against 2 ps,
and the fault case is refused.

The LOAD report mend
--------------------

Main's RTL is release 3.0's with the LOAD's status mended. In release 3.0
and release 2.1 a LOAD was reported once the decompressor ended its page,
while the zero beats that pad its last sector read could still be in
flight. An error response on such a beat was then lost to the LOAD and
set BUS_ERROR on the fourth LOAD after it. A LOAD's response now leaves
once every beat of its sector reads has arrived, so it leaves later than
before only when the memory holds back those padding beats. Route-33
lays it out in the 2:1 outline and route-34 in the 4:1 outline, each
signed off. Their ports, clocks, budgets, cycle figures, outline, pins,
reserved tracks, macro row, power feed and set of views are those of
release 3.0 and release 2.1, and their scan chains are given in the
section Scan. Route-34 is release 2.2, whose release bars passed, and the
chip takes it in place of release 2.1. Route-33 is not a release, since
its release bars have not passed (runs/route_33.rst).

The views come from each final database by ``make views``. Their
read-back passed on both: the SS view's 2,908 port slacks agree with the
block's within 0.80 ps on route-33 (``m_axi_wstrb[30]`` setup) and 0.78 ps
on route-34 (``scan_out[1]`` setup), against 2 ps, and the fault case is
refused.

Open items
----------

- The block is signed off at release 1.1. Route-12 gave SIGNOFF PASS for
  the ECO's configuration and for its release bars, and release 1.1's
  views were built from its final database and read back (CHECK VIEWS
  PASS, worst -1.30 ps against 2 ps). Release 1.1 changes the outcome of
  AXI4 error responses and adds the register LOST (0x068). It is made as
  an ECO on release 1.0's routed database, whose pins, outline and port
  budgets the ECO's sign-off configuration held frozen. Release 1.0
  (route-7) was signed off before it, and the read-back table of the
  section Hand-off views is release 1.0's.
- The 1 GHz grade is signed off at release 2.0 (route-20) and at release
  2.1 (route-21), each with its own views read back as above.
- Seven inputs of the register port have port nets of 50 um to 60 um on
  release 1.0's layout and read up to 1.98 ps of setup optimistic in its
  SS view (Hand-off views). The project's check of port nets, added after
  that release, fails on them. The release 1.1 ECO buffers them at their
  pins, and on route-12's layout no port net is over 25 um. The clock port
  is judged as the root of the clock tree (the specification, Size and
  outline).
- The SRAM timing is typical only, derated by 10% at every corner.
- The GDS holds empty SRAM cells, so the chip's own layout checks see no
  SRAM content.
