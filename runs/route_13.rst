The grade's flow on release 1.1's RTL
====================================

Runs ``route-13`` to ``route-15`` are ``make final`` on 4 threads with
release 1.1's RTL taken in as ordinary RTL (commit ``05f6a6b``) and the
grade's constraints, before any RTL change for speed. They tell the
paths that are short by structure from those that the 850 MHz repair left
short (runs/timing_1ghz.rst), and try the grade's flow changes one step
at a time.

- route-13: release 1.x's flow unchanged (commit ``eb3a5d2``).
- route-14: the port-net change of the former next-implementation patch
  (port nets kept out of the placement's repair, buffers beside
  ``scan_en`` and ``scan_mode``, the whole detailed route without timing
  with the trunk nets first) and clock gates moved to the centre of their
  clock pins before the tree (commit ``6cd8bbe``).
- route-15: pins at release 1.1's places from
  flow/release_1_1_outline.txt, the detailed route timing-driven again
  with only the trunk and branch nets that leave M6 and M7 routed again
  without timing, and setup repair aiming at 15 ps after the tree, at
  global route and on the routed database (commit ``87d1fd6``).

Setup and hold in ps from the flow's own timer (SS setup, FF hold; 5% OCV
and the uncertainty in; ideal clocks at placement):

================ ============== ============== ==============
Stage            route-13       route-14       route-15
================ ============== ============== ==============
detailed place   +58.9          +43.0          +58.5
clock tree       +16.1 / +7.0   +16.9 / +7.0   +5.4 / +7.0
global route     +18.1 / +8.2   +18.4 / +8.5   +33.6 / +9.0
detailed route   +37.3 / +5.6   +4.4 / +7.1    +52.4 / +7.7
ECO              +37.3 / +11.2  +4.4 / +10.6   +52.4 / +11.2
================ ============== ============== ==============

At route-13's placement the loops had more than the plan's +33 ps before
the clock tree, with SLVT on 4.6% of the cells (4,430 of 95,380 in the
placed DEF)::

  70.5  u_decompressor/offset_q[7]$_SDFF_PP0_/QN -> u_decompressor/offset_q[7]$_SDFF_PP0_/D
  76.2  u_compressor/dict_q[243]$_SDFFE_PP0P_/QN -> u_compressor/dict_q[471]$_SDFFE_PP0P_/D
  87.2  u_free_stack/fresh[0]$_SDFFE_PP0P_/QN -> u_store_engine/next_sector[29]$_DFFE_PP_/D

Timed again by ``scripts/time_paths.tcl`` on route-13's routed and
extracted database, every class of the work list had slack: the worst
endpoints were the dictionary loop and the command register at +37.1 ps,
the decompressor's unpack at +39.1 ps, ``m_axi_wready`` at +49.0 ps, the
group loop at +59.7 ps and the pop at +64.4 ps. The work list's failures
were therefore the 850 MHz repair's, not the structure's, and a fresh
implementation at 1.000 ns removes them. The RTL changes that the plan
asks for at the ready inputs and the pop are made for the interface rule
and for margin (route-16), and the loops are left as they are.

Causes and fixes between the runs:

- route-14's whole detailed route without timing cost 33 ps against
  route-13 (+37.3 to +4.4 ps from a global route of equal slack), and
  still left one trunk wire of 0.128 um on M5. route-13's timed route had
  left two such pieces (0.256 um). route-15 routes with timing and then
  routes only the nets that left M6 and M7 again without timing: one net
  in the detailed route and one in the ECO stage, none left.
- The floorplan's ``place_pins`` placed the grade's netlist's pins
  anew: the outline check found 1,460 pins moved and 57 west pins on the
  other layer against release 1.1. route-15 places every pin from the
  table that ``scripts/check_outline.py`` wrote from release 1.1's routed
  DEF, and ``check-outline`` passes on its DEF.
- Setup repair aimed at 0 ps, so the paths that the detailed route and
  extraction slowed came out near the limit. Aiming at 15 ps took
  route-15 from +18.4 to +33.6 ps at global route and to +52.4 ps after
  routing.

Clock gates before the tree was built, from ``scripts/clock_report.tcl``
at SS: in route-13 the 1,088 gates stood a median 2.0 um and at most
80.6 um from the centre of their registers, and their lead over their
registers was a median 30.3 ps and up to 168.2 ps (187 gates over 60 ps,
most of them in the AXI4 master and the store engine, placed by their
enable logic). route-14 and route-15 move each gate to the centre of its
clock pins before the tree; the routed figures are in route-16's record.

Own checks on route-15's final DEF: ``check-rules`` (every count zero),
``check-outline`` (die, rows, pins, pin order and macros equal to release
1.1's) and ``check-port-nets`` (0 of 1,491 ports over 25 um) pass. Not
run on these layouts: sign-off, equivalence, scan shift and the views.
