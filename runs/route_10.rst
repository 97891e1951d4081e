Port-net flow patch for the next re-implementation
==================================================

Run ``route-10`` is ``make next-implementation``, first with the patch of
commit ``119dc1c`` and then with the patch of the commit that adds this
record. The target copies the checkout under build/, applies
flow/next_implementation.patch, builds the copy to its final DEF and runs
``check-port-nets`` and ``check-rules`` on it. The patch carries route-9's
flow change, written again from its record: the port nets under
``set_dont_touch`` through the timing-driven global placement, a
BUFx4_ASAP7_75t_L buffer beside the pins of ``scan_en`` and ``scan_mode``
after ``buffer_ports``, and no port exempt from the port-net check. The
frozen scripts are not changed, so release 1.0's database still rebuilds
exactly (``make check-rebuild``).

The first build (patch as above, 4 threads, 7.6 minutes with the checks)
brought every port net within 20.6 um, but the rules check failed::

  rules: clock net _021228_ runs on M4 from (132.780, 13.836) to (133.116, 13.836)
  rules: clock_layers          3  wires off M6 M7 on 1 of 1151 clock nets above the leaf level, 0.344 um
  RULES FAIL: 1 of 6 counts are not zero

The net is the output of the clock gate ``u_axi_master/clockgate$_86``
to three branch buffers. Its M6 wire at y = 13.840 um runs into the M6
landing of the supply via stack at (132.948, 13.960), where an M5 strap
meets an M8 strap (the landing covers y = 13.71 to 14.21 um). The detailed
router went under the landing on M4, with two short M5 pieces. The wires
are the same in the detailed route, ECO and final DEFs, so the detailed
route stage makes them. route-9's piece has the same cause: its M6 wire at
y = 46.672 um passed the landing of the via stack at (9.044, 46.360) and
stepped up one track through M5 to keep the double spacing. The global
route keeps these nets on M6 and M7, but the detailed router takes that
range as a preference.

Routing the trunk and branch nets first and without timing
(``detailed_route -no_timing -first_nets``) keeps them on their guides'
layers. On the first build's global route that call left no wire off M6
and M7, while ``-first_nets`` with timing gave the same M4 piece. The
patch now makes this change in flow/detail_route.tcl, and the second build
(2 threads, 10.9 minutes with the checks) passed both checks::

  PORT NETS PASS: 0 of 1492 ports over 25.0 um, 0 exempt
  rules: clock_layers          0  wires off M6 M7 on 0 of 1151 clock nets above the leaf level, 0.000 um
  RULES PASS: 6 counts are zero

Stage slack in ps from the flow's own timer (SS setup and hold, FF setup
and hold), TNS 0 everywhere. The release column is this checkout's
unpatched build, whose netlist and final DEF equal release 1.0's:

============== ======================== ========================= ========================
Stage          release (route-7 flow)   route-10, first build     route-10, second build
============== ======================== ========================= ========================
detailed place +40.6                    +61.1                     +61.1
clock tree     +50.2 +21.1 +290.7 +7.0  +47.7 +23.9 +309.4 +7.1   +47.7 +23.9 +309.4 +7.1
global route   +12.5 +26.1 +227.5 +7.8  +70.4 +26.1 +290.4 +8.0   +70.4 +26.1 +290.4 +8.0
detailed route +36.0 +21.4 +237.1 +7.4  +106.4 +26.3 +299.4 +7.1  +78.1 +26.3 +287.6 +7.4
ECO            +38.6 +30.7 +240.1 +11.3 +106.4 +32.2 +304.2 +11.3 +78.1 +32.0 +291.2 +11.3
============== ======================== ========================= ========================

============================ ===================== ================ ================
Figure                       release               first build      second build
============================ ===================== ================ ================
longest signal port net      60.4 um               20.6 um          20.6 um
scan_en, scan_mode, clk nets 122.9, 129.2, 50.0 um 4.6, 2.3, 3.0 um 4.6, 2.3, 3.0 um
wire length                  1,165.9 mm            974.6 mm         973.3 mm
design area, SRAMs included  27,664 um2            \-               27,491 um2
router violations            0                     0                0
clock wire off M6 and M7     0                     0.344 um         0
============================ ===================== ================ ================

Routing without timing cost 28 ps of setup at the detailed route (+106.4
to +78.1 ps), which still leaves 39.5 ps more than the release at that
stage. Hold after the ECO is unchanged.

Not run on these layouts: sign-off, equivalence, the views and the other
own checks. The second build reached the same global route as the first,
so the clock-layer change has been tried on one global route only.
