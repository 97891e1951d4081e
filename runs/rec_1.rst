Release 2.1 flow: hold on extracted wires, recovery after the ECO stage
======================================================================

Runs rec-1 to rec-3 are ``make final BUILD=build/cps THREADS=4`` in a
fresh build folder, synthesis to GDS from the current RTL (release 2.0's)
with the flow changed for release 2.1:

* at the tree, hold is repaired only where the placement estimate misses
  it, without the margin (``HOLD_MARGIN_PLACED = 0``), and global route
  repairs setup alone;
* the ECO stage repairs hold to the 7 ps margin on the extracted wires;
* every hold repair keeps to the ends that miss (``-hold_missed_only``).
  By default repair also pads ends that meet the margin narrowly:
  route-20's global route put 1,498 buffers at 32 failing ends, and its
  ECO stage 983 where none failed;
* each SRAM is clocked 80 ps ahead of the registers, not 30 ps. Their
  inputs need 50 ps of hold and took 3,078 of route-20's 7,899 hold
  buffers, while their worst setup at SS kept 104.6 ps. The tree gave
  leads of 67 to 74 ps (the nearest tree nets within 60 um);
* a ``recover`` stage (flow/recover.tcl, as in the recovery trial) follows
  the ECO stage.

rec-2 and rec-3 ran the recover and final stages again on rec-1's ECO
database, which make found up to date. rec-2 adds to the recover stage a
last hold check on the open
extractor's parasitics, since sign-off read rec-1's worst hold (a port
input) 2.4 ps below the flow. rec-3 gives that extraction the kit's via
resistances, after which the check reads a scan hop of rec-2 exactly as
sign-off does (+5.088 against +5.079 ps).

Hold buffers at FF, by the hold report on rec-3's final layout (open
extractor with the kit's via resistances; route-20's by the same report):

================== ======== ======== =========
Class              route-20 rec-3    Area um2
================== ======== ======== =========
port input         2,006    1,246    103.3
SRAM input         3,077    32       2.5
scan, one gate     1,015    343      26.8
scan, across gates 1,505    500      39.1
registers          296      44       3.2
total              7,899    2,165    174.9
================== ======== ======== =========

Where they were put in (rec-1): 1,423 at the tree for 835 ends, 25 at
global route by its other repairs, 636 in the ECO stage for 641 ends, and
the recover stage took 83 out and put 42 back.

Results
-------

=========================== ============ ============ ============ ============
Figure                      route-20     rec-1        rec-2        rec-3
=========================== ============ ============ ============ ============
standard-cell area          15,947.4 um2 15,258.9 um2 15,263.1 um2 15,269.1 um2
hold buffers                7,899        2,043        2,094        2,165
setup, global route, SS     +32.0 ps     +29.1 ps     (rec-1)      (rec-1)
hold, global route, FF      +8.4 ps      -0.3 ps      (rec-1)      (rec-1)
setup, sign-off, func SS    +51.7 ps     +23.1 ps     +23.1 ps     +23.1 ps
hold, sign-off, func FF     +10.1 ps     +4.7 ps      +5.1 ps      +6.0 ps
hold, sign-off, func TT     +17.6 ps     +11.2 ps     +11.2 ps     +11.6 ps
hold, sign-off, func SS     +29.9 ps     +19.0 ps     +19.0 ps     +20.0 ps
routing violations          0            0            0            0
=========================== ============ ============ ============ ============

The hold report reads rec-3 at +7.052 ps at FF, +11.546 at TT and
+20.096 at SS. Sign-off's worst hold at FF, a scan hop
(``u_cmd/slot_page[1][30]`` to ``u_cmd/slot_page[2][30]``), is 1.3 ps
below the flow's timer on the same parasitics, all of it in the capture
clock's arrival; the margin's 1 ps for that gap is just short.

Sign-off figures are ``signoff run signoff/cps_1ghz.toml --only
slack,electrical -D build=build/cps`` on each run's layout (SIGNOFF
PARTIAL, slack and electrical passed in each). Global route's hold at FF
is on estimates and is left to the ECO stage.

From rec-1's logs::

  cts: u_tec_u_data_ram_u_mem_clock drives 1 clock pins from clknet_6_8_0_clk, 220.5 ps against a target of 210.2 ps
  [INFO RSZ-0046] Found 824 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1412 hold buffers.
  eco_before fast: setup wns 254.5 ps, tns 0.0 ps, hold wns -4.1 ps, tns -67.5 ps
  [INFO RSZ-0046] Found 641 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 636 hold buffers.
  eco: 0 routing violations left
  recover: 4302 cells resized, -84.6 um2
  recover: standard-cell area -87.7 um2

and from rec-3's recover stage, whose check on the open extractor found
153 ends under 7 ps::

  recover_open fast: setup wns 247.3 ps, tns 0.0 ps, hold wns 4.8 ps, tns 0.0 ps
  [INFO RSZ-0046] Found 153 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 122 hold buffers.
  recover fast: setup wns 247.3 ps, tns 0.0 ps, hold wns 7.1 ps, tns 0.0 ps

On rec-3's layout ``make equivalence-routed BUILD=build/cps`` found the
RTL, the synthesized netlist, the stitched layout and the routed netlist
equivalent (three EQUIVALENT verdicts), and ``make check-layout`` passed
(SLVT 2.41% of the cells; clock-pin slew at most 57.6 ps at SS against
75 ps, in both modes and three corners, on the report's parasitics). The
clock report reads insertion delay at SS 299.7 ps to 332.5 ps, a spread
of 32.8 ps. ``make check-scan`` shifted every chain of the final layout's
netlist (SCAN SHIFT PASS, 8 chains of 2,378) and ``make check-reset``
passed the RTL and that netlist from X and from three random starts.

Not checked: power, the other sign-off groups (clocks, sdc, DRC, LVS,
IR), and the spare cells and SRAM clock gates that release 2.1 adds.
