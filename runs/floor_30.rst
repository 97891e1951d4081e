Floorplan of the 2:1 outline
============================

The trials below are ``make place place-figures OUTLINE=2to1 THREADS=4``
on the synthesized netlist of release 2.1 (route-21's, copied in), each in
a build folder of its own, with the settings given on make's command line.
``make place-figures`` times the database after the spare cells at the slow
corner on placement estimates with ideal clocks, as the flow's placement
stages do, and measures wire length and fill. Fill is standard-cell area,
taps excluded, over the free area of a region: the band under the macro
row, the span over each staging pair up to the north edge, and the span
over the four cache macros. The same command on route-21's database gives
release 2.1's figures. Trials fp-1 to fp-5 placed the pins by channel from
release 1.1's table; fp-6 read the table written from fp-5's floorplan,
which ``make pin-table-2to1`` now writes.

Every trial keeps the plan's macro order and facing and stands the macros
flush with the west and east edges, with equal gaps of 13.05 um between
them. The trials differ in the band under the staging pairs and in the
channel under which the AXI4 W pins are centred.

=========  ==========  ===========  =========  =======  ===========  ===========  ============
Trial      Band under  W pins       Wire       Worst    From         From         Fill over
           staging,    centred      length     setup    m_axi_       m_axi_       store pair,
           caches (um) under        (um)       (ps)     rvalid (ps)  wready (ps)  band
=========  ==========  ===========  =========  =======  ===========  ===========  ============
route-21   0, 0        store gap    990,549    66.2     174.9        144.8        47.5%, none
fp-1       9.72, 6.48  store pair   790,726    45.3     187.2        123.3        46.5%, 48.4%
fp-2       9.72, 6.48  store odd    888,748    44.9     189.7        139.2        46.9%, 48.6%
fp-3       9.72, 6.48  odd + free   888,194    34.7     200.8        111.9        46.9%, 48.4%
fp-4       14.04, 6.48 store pair   875,263    43.1     193.1        129.4        46.7%, 48.7%
fp-5       14.04, 6.48 store odd    773,184    38.0     177.0        143.2        not run
fp-6       12.96, 6.48 store odd    883,095    70.8     213.7        157.1        46.8%, 48.6%
=========  ==========  ===========  =========  =======  ===========  ===========  ============

The ready select trees are the plan's bar at placement: each must keep the
slack it had at release 2.1's placement. ``m_axi_rvalid`` kept it in every
trial. ``m_axi_wready`` did not while its pins were centred under the whole
store pair. Its 578 selects (the W buffer's output and skid registers) do
not sit under the pins: in every trial they spread from x = 15 um to about
x = 105 um and climb the gap between the store macros to y = 46 um, toward
the staging SRAMs' read ports, which face that gap. The tree's root then
lay 15 um east of its pin in fp-1. Centred under the odd store macro, the
pins stand over the middle of the group as it places itself. Its slack
moved by 16 to 21 ps between trials with the same settings' neighbours, so
the two trials of each kind count, not one figure: under the pair 123.3 and
129.4 ps, under the odd macro 139.2, 143.2 and 157.1 ps.

The deeper band under the staging pairs gives the R data registers and
the AXI4 master's W registers room under their pins; the cache macros keep
6.48 um, which holds the AW, AR and B registers. Heights are multiples of
2.16 um because the macros' M4 pins lie on the M4 tracks only at heights on
both the row and the track grid. fp-5's 14.04 um broke that rule, and its
detailed route stopped with 2,084 staging SRAM pins without an access
point (DRT-0073); the floorplan now refuses such a height.

fp-6 is the floorplan of release 3.0. Its fill stays within 1.5 points of
release 2.1's in every region (46.8 to 48.6% at placement), wire length is
11% below route-21's, and global routing left 7 gcell edges over their
adjusted capacity, each with free tracks (route-21: 36), so nothing
overflowed. Placement figures of fp-6 against route-21:

=========================  ==========  ==========
Worst setup at placement   route-21    fp-6
=========================  ==========  ==========
all paths                  66.2 ps     70.8 ps
input to register          132.3 ps    149.5 ps
register to output         190.8 ps    230.7 ps
from SRAMs                 196.6 ps    233.0 ps
into SRAMs                 157.8 ps    148.2 ps
=========================  ==========  ==========

Spare cells. On the 9 by 4 grid two groups under the load SRAMs moved to
the same side of their keep-outs and one was dropped, which left the
south-east corner 43.6 um from a group (fp-1, ``make check-spares``). A
group under a raised macro may now move below its keep-out into the band,
where the band holds it: fp-6 has 36 groups and its worst point is 27.3 um
from one (limit 30 um). The fault case takes out the group over the data
SRAM and is refused at 31.2 um.
