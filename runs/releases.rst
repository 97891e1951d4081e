Releases
========

Each release is built from its own commit. ``make signoff-1.0``, ``make
signoff-1.1``, ``make signoff-2.0`` and ``make signoff-2.1``
(scripts/rebuild.mk) extract the release's commit with ``git archive`` into
build/release-1.0, build/release-1.1, build/release-2.0 or
build/release-2.1, run its own ``make signoff`` there with none of main's
make variables in its environment, on 8 threads (release 2.1: 4, as
route-21 was built), and then hold the result to the release's record. Release 1.0 is commit
``455fa00`` (run route-7). Release 1.1 is commit ``48dc809``, whose
configuration route-12's release bars judged; its ECO's scripts
(eco/eco.mk and the scripts beside it) live in that commit and no longer
in main. Release 2.0 is run route-20 of commit ``95c3c1f``, rebuilt from
``053c119``, which added the run's figures. None of the three builds
finds a lock folder beside its extracted tree, so sign-off reports the
lock check as not applicable there. Release 2.1 is run route-21
(runs/route_21.rst) of commit ``a55c897``'s design, rebuilt from
``e32fc4c``, which added the run's figures to runs/signoff.csv.

Release 2.2
-----------

Release 2.2 is run route-34 (runs/route_33.rst): the 4:1 outline of main's
RTL with the LOAD report mend, built from ``d9c3d63`` and signed off at
``6240c98`` (SIGNOFF PASS, 28 passed). Its release bars, ``signoff run
signoff/cps_1ghz.toml --release`` at ``9f51300``, which adds its figures to
runs/signoff.csv, passed with 29 checks and the record 19 of 19. Its
ports, outline, pins and views are release 2.1's, and its scan chains are
eight of 2,379 flip-flops.

Release 2.1
-----------

``make signoff-2.1`` extracts ``e32fc4c`` and runs its ``make signoff`` on 4
threads. ``check-release-2.1`` then requires SIGNOFF PASS and a routed DEF
equal byte for byte to route-21's, whose digest runs/release_2_1.sha256
holds (sha256 ``8a596e17...``, taken from route-21's build, which was still
on the machine).

Run ``rebuild-2.1`` is ``make signoff-2.1`` in main's build folder at
commit ``e7b6a11``, with no other sign-off beside it (layout trials of the
2:1 outline ran beside it). It built synthesis to GDS, ran ``signoff run
signoff/cps_1ghz.toml`` and the commit's own checks, and ended with status
0 after 3,636 s::

  SIGNOFF PASS cps_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  release figures: verdict PASS, recorded PASS: ok
  build/cps/final/cps.def: OK

The record check passed 19 of 19 against the commit's runs/signoff.csv,
which holds route-21's figures, and the goals 8 of 8. Every own check of
the commit passed on the rebuilt layout: scan shift through the eight
chains (2,378 to 2,379 flip-flops, 0 wrong), the four-state reset (RTL and
netlist from X and three random starts), layout figures, clock slew in
both modes at three corners, rules (six counts zero), bench figures, power
feed points (270), port nets, outline, spares, gate enables, the
equivalence jobs, the views' read-back and its fault case.

Release 2.0
-----------

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure is from run ``route-20`` (commit ``95c3c1f``, ``make signoff`` in
a clean clone). Timing that rests on the SRAMs is an estimate, since
their Liberty is typical only.

======================== ============================== ====================================================== ==================
Target                   Specification                  Measured                                               Run
======================== ============================== ====================================================== ==================
Core clock, slow corner  1.000 ns                       setup slack +51.7 ps in sign-off (SS, func)            route-20
Hold, SS, TT and FF      8 ps uncertainty               +10.1 ps at FF (the worst), +17.6 ps at TT, +29.9 ps   route-20
                                                        at SS
Register clock           2.000 ns, divided, synchronous generated on the gate, timed with clk                  route-20
Port budgets             400 ps north, 500 ps AXI4,     sign-off's sdc check passes; ready inputs into their   route-20
                         0.90 ns of 2.0 ns AXI4-Lite    output registers with +73.5 ps (``m_axi_wready``) to
                                                        +192.5 ps (``rsp_ready``)
Skew at port registers   sign-off's bound               12.8 ps                                                route-20
Clock slew               sign-off's 60 ps at TT; 75 ps  28.2 ps at TT in sign-off; own check: 23,095 clock     route-20
                         on clock paths in both SDCs    pins within 75 ps at SS, TT and FF in both modes
                                                        (worst 67.8 ps at SS)
Clock tree               gates by their registers       insertion delay 297.9 ps mean at SS, skew 41.7 ps;     route-19, route-20
                                                        1,340 clock gates (338 copies) a median 0.8 um from
                                                        their registers, leading them by a median 28.5 ps
Scan shift               100 MHz, 8 chains within 10%   8 chains of 2,378 flops; the shift simulation passes   route-20
                                                        on the routed netlist
Cells                    ceiling 100,000                82,298 at synthesis                                    route-20
Starting utilization     recorded, not set (design      54.52% of release 1.x's core (the release freeze's     route-20
                         review row 18)                 netlist filled 52%)
Outline and pins         release 1.1's                  die 46,091.8 um2; own check: die, rows, every pin's    route-20
                                                        layer, place and order and the macro row equal release
                                                        1.1's
Vt mix                   SLVT at most 28%               4.24% of the logic cells                               route-20
DRC                      no class beyond a stock        no judged violation; 0 router violations               route-20
                         block's
Static IR drop           3%                             2.84% (VSS), fed at the plan's bumps, with M8 straps   route-20
                                                        widened to 2.0 um
Manufacturing rules      zero                           every count zero on the routed DEF                     route-20
Port nets                25 um to the first buffer      none of 1,491 signal ports over 25 um; clk drives the  route-20
                                                        tree's root buffer alone
Four-state reset         no control output unknown      RTL and routed netlist from X and three random starts  route-20
                                                        pass
Equivalence              RTL to routed netlist          sign-off's equiv and rtl pass; own jobs EQUIVALENT:    route-20
                                                        RTL to the synthesized netlist, that to the
                                                        scan-stitched placement, and that to the routed
                                                        netlist with clock gates taken as enables
Gate-level runs          sign-off's gatesim             24 of 24: twelve runs on each netlist, from random and route-20
                                                        all-ones starts
Coverage                 90% of lines and branches      lines 99.0%, branches 97.7%                            route-20
Mutants                  sign-off's bars                96.7% of all, 100% of control                          route-20
Throughput, store / load 128 cycles a page              128 / 128                                              route-20
Eight-sector pages       136 cycles (bound)             136                                                    route-20
Translation hit          6 cycles                       6                                                      route-20
Power in the workload    none set                       107.0 mW at TT, 72.1 mW of it in the SRAMs (estimate,  route-20
                                                        macro power scaled to 1 GHz)
Hold buffers by class    brought down at their causes   by the hold report at FF: 1,602 serve input ports,     route-20
                                                        1,267 SRAM inputs, 1,104 scan hops, 66 register pairs
                                                        across or under one gate, and 3,860 serve no one class
                                                        (release 1.0 had about 9,500, 2,500 at inputs)
Hand-off views           read back                      CHECK VIEWS PASS, worst -0.77 ps against 2 ps; the     route-20
                                                        fault case is refused
======================== ============================== ====================================================== ==================

The release bars (``signoff run signoff/cps_1ghz.toml --release`` in the
same clone at ``053c119``) give SIGNOFF PASS as well, 29 checks passed,
the record check 19 of 19 (runs/route_20.rst).

What changed
~~~~~~~~~~~~

The grade keeps release 1.1's function, ports, outline, pin places and
order, macro row and floorplan, so the chip's floorplan takes either grade.
Its clocks are ``clk`` at 1.000 ns and ``clk_reg`` at 2.000 ns, with port
budgets of 400 ps north and on ``reg_clk_phase``, 500 ps on ``m_axi_``,
0.90 ns of 2.0 ns on ``s_axil_`` and 1.000 ns on the reset inputs
(constraints/, where ``CPS_GRADE=850mhz`` gives release 1.x's figures).

====================================== ================================================================ ================================
Item                                   State                                                            Record
====================================== ================================================================ ================================
Release 1.1's function in rtl/ and tb/ the change of the former ECO patch taken in as ordinary RTL; the commit ``05f6a6b``
                                       top-level bench equals the locked release 1.1 bench
Work list                              release 1.1's routed database at 1.000 ns, nothing changed:      runs/timing_1ghz.rst,
                                       2,585 failing endpoints, worst -148.0 ps, by class; the same RTL runs/route_13.rst
                                       placed and routed afresh at 1.000 ns met every class (route-13
                                       +37.3 ps), so the list was the 850 MHz repair's
Ready inputs                           ``m_axi_awready``, ``wready``, ``arready``, ``s_axil_rready``,   doc/spec.rst, Speed grade of 1
                                       ``bready``, ``pgo_ready`` and ``rsp_ready`` reach only the load  GHz
                                       enables of a two-entry output buffer, through one gate; other
                                       inputs registered at their pins
Free-stack pop                         decided a cycle earlier from a registered pop buffer             doc/spec.rst
Loops                                  unchanged: at route-13's placement the group loop had +70.5 ps   runs/route_13.rst
                                       and the dictionary loop +76.2 ps (plan: +33 ps before the tree),
                                       SLVT 4.6% of cells; the specification names the group loop's
                                       fallback (a next offset precomputed for every position of the
                                       window)
Review                                 plan rows 16 to 18 as rows 41 to 43; the one-reader review of    doc/design_review.rst
                                       the RTL changes found two faults of the response counters, fixed
                                       with directed cases (rows 44 and 45)
Row 16's benches                       tb/unit/cps_ready_pulse_tb.sv (the whole slice with one-cycle    ``make unit-benches``
                                       pulses on every driven ready), tb/unit/cps_out_buffer_tb.sv, and
                                       the AXI4 master's, front end's and datapath's unit benches with
                                       ready pulses
Protocol models                        unchanged, since no protocol state changed; ``make model``       doc/model_findings.rst
                                       passes (6 min 53 s on a loaded machine)
Flow                                   pins from release 1.1's table, port nets kept out of placement   runs/route_13.rst,
                                       repair, clock gates at the centre of their clock pins and copied runs/route_16.rst,
                                       for groups of registers beyond 24 um, no clock gate behind an    runs/route_20.rst
                                       input port, a timed detailed route with off-layer trunk nets
                                       routed again, 15 ps setup margin in repair, M8 straps at 2.0 um
====================================== ================================================================ ================================

RTL freeze
~~~~~~~~~~

The grade's RTL is frozen at commit ``95c3c1f``. Its synthesis gives
82,306 cells and 19,026 registers (23,889.3 um2 with the SRAMs, before
scan), which fills 54.52% of release 1.x's core of 43,813.8 um2. The
outline is release 1.x's, fixed at that release's freeze from 52% of its
netlist (22,780.9 um2):

==================== ========== =========== =======================
Outline              Width (um) Height (um) Area (um2)
==================== ========== =========== =======================
Core                 418.23     104.76      43,813.8
Die (2.16 um margin) 422.55     109.08      46,091.8 (die_area_um2)
==================== ========== =========== =======================

A later change of the RTL needs a reason from a report, a review or a
failing test, and is recorded in runs/.

Open points
~~~~~~~~~~~

signoff/pending is empty: release 2.0's sign-off has nothing open. Other
open points, none of them a sign-off item:

- Only the register clock's gate leads its registers by over 60 ps
  (100.8 ps at SS, 291 registers across the register file). It is the
  source of ``clk_reg`` and is not copied.
- The hold report gives 1,602 hold buffers at input ports, 1,267 at SRAM
  inputs and 1,104 on scan hops at FF, and 3,860 that it cannot put in a
  class, since their checks meet hold without them in its
  placement-estimate timing.
- The output buffers' payload registers load every cycle while a channel
  is empty (one gate from the ready allows no other term), which costs
  clock power on the 289-bit W channel. It is not measured apart.
- The SRAMs have typical timing only, and the GDS holds them as empty
  cells.
- tb/unit/cps_front_tb.f passes ``--output-split-cfuncs 0`` to Verilator,
  since Verilator 5.046 splits the C++ function of the bench's main
  sequence, into which the tasks with ``fork ... join`` are inlined, and
  leaves a fork's join variable (``__Vfork_2__sync``) declared in an
  earlier part than its use.

Rebuild
~~~~~~~

``make signoff-2.0`` extracts ``053c119`` and runs its ``make signoff``.
``check-release-2.0`` then requires SIGNOFF PASS and a routed DEF equal
byte for byte to route-20's, whose digest runs/release_2_0.sha256 holds.

Run ``rebuild-2.0`` is ``make signoff-2.0`` in main's build folder on 8
threads, with no other sign-off beside it. A first attempt was stopped by
the machine's memory limit after the bench check, when partial sign-off
runs of other trials had started beside it; it was run again alone. The
second attempt built synthesis to GDS, ran ``signoff run
signoff/cps_1ghz.toml`` and the commit's own checks, and ended with status
0 after 4,061 s::

  SIGNOFF PASS cps_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  release figures: verdict PASS, recorded PASS: ok
  build/cps/final/cps.def: OK

The record check passed 19 of 19 against the commit's runs/signoff.csv, so
the figures are route-20's, and the routed DEF equals route-20's (sha256
``5ab3e61c...``). Every own check of the commit passed on the rebuilt
layout: scan shift, the four-state reset (RTL and netlist from X and three
random starts), layout figures, clock slew in both modes at three corners,
rules, bench figures, port nets, outline, the equivalence jobs
(EQUIVALENT), the views' read-back (CHECK VIEWS PASS) and its fault case.
The lock check is not applicable there, since no lock folder stands beside
the extracted tree.

Release 1.1
-----------

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure is from run ``route-12`` (commit ``ed8c55c``, ``make signoff`` in
a clean clone), and the release bars from the same clone at ``48dc809``,
which corrected the ECO's goals. Timing that rests on the SRAMs is an
estimate, since their Liberty is typical only.

======================== ============================== ====================================================== ========
Target                   Specification                  Measured                                               Run
======================== ============================== ====================================================== ========
Core clock, slow corner  1.176 ns                       setup slack +49.6 ps in sign-off                       route-12
Hold, SS, TT and FF      8 ps uncertainty               +8.2 ps at FF (the worst), +15.0 ps at TT, +26.6 ps at route-12
                                                        SS
Skew at port registers   sign-off's bound               19.2 ps against at most 58.8 ps (clk, SS)              route-12
Clock slew               sign-off's 60 ps at TT; 75 ps  39.8 ps at TT in sign-off; own check: 24,765 clock     route-12
                         on clock paths in both SDCs    pins within 75 ps at SS, TT and FF in both modes
                                                        (worst 63.0 ps)
Scan shift               100 MHz, 8 chains within 10%   8 chains of 2,369 to 2,399 flops; the shift simulation route-12
                                                        passes on the routed netlist
Cells                    about 75,000 (ceiling 100,000) 80,408 at synthesis of the patched RTL                 route-12
Utilization              52% at the start               53.99% of the patched netlist; 94.35% placed with taps route-12
                                                        and fill
Outline                  4:1                            release 1.0's: core 418.23 x 104.76 um, die 46,091.8   route-12
                                                        um2
ECO size                 goals derived from the patch's 7,929 cells added (at most 9,109), 3,325 removed (at   route-12
                         6,073 cells                    most 6,073), none moved or resized, 20,462 nets
                                                        rerouted (at most 36,438)
Vt mix                   SLVT at most 28%               3.54% of the logic cells                               route-12
DRC                      no class beyond a stock        no judged violation; 0 router violations               route-12
                         block's
Static IR drop           3%                             2.51% (VSS), fed at the plan's bumps                   route-12
Manufacturing rules      zero                           every count zero on the routed DEF                     route-12
Port nets                25 um to the first buffer      none of 1,489 signal ports over 25 um; clk drives the  route-12
                                                        tree's root buffer alone, as the specification states
Four-state reset         no control output unknown      patched RTL and routed netlist from X and three random route-12
                                                        starts pass
Equivalence              patched RTL to routed netlist  sign-off's equiv and rtl pass; own jobs EQUIVALENT:    route-12
                                                        patched RTL to its synthesized netlist, and that to
                                                        the ECO's routed netlist
Gate-level runs          sign-off's gatesim             24 of 24: twelve runs on each netlist, from random and route-12
                                                        all-ones starts
Coverage                 90% of lines and branches      lines 99.1%, branches 97.8%                            route-12
Mutants                  sign-off's bars                96.7% of all, 100% of control                          route-12
Throughput, store / load 128 cycles a page              128 / 128                                              route-12
Eight-sector pages       136 cycles (bound)             136                                                    route-12
Translation hit          6 cycles                       6                                                      route-12
Power in the workload    none set                       91.7 mW at TT, 61.4 mW of it in the SRAMs (estimate)   route-12
Hand-off views           read back                      CHECK VIEWS PASS, worst -1.30 ps against 2 ps; the     route-12
                                                        fault case is refused
======================== ============================== ====================================================== ========

What changed
~~~~~~~~~~~~

Release 1.1 follows the plan's ordering rules for AXI4 error responses,
which release 1.0 did not. What changes, as doc/interface.rst states it:

- A FREE, or the free of an overwritten chain, returns its sectors only
  after its STT write is answered OKAY. After an error response to any
  STT write the command reports BUS_ERROR, neither chain returns, the
  sectors count in the new register LOST (0x068), and a STORE's cache
  line is dropped.
- A spill line whose write fails is never filled back, and a fill whose
  read fails is dropped, both counted in LOST.
- An overwriting STORE whose old chain's link read fails reports
  BUS_ERROR, and its new page is stored.
- INIT waits for the spill write in flight before it empties the stack.
- A STORE that finds the stack empty waits only while an older FREE or
  STORE can still return sectors, not to become the oldest command.

==================================== ================================================================ ================================
Item                                 State                                                            Record
==================================== ================================================================ ================================
RTL and bench change                 the patch of commit ``48dc809`` (eco/release_1_1.patch there):   runs/bench_5.rst,
                                     41 registers added, 1 removed; bench 12 of 12 runs within the 40 runs/bench_6.rst
                                     s budget, with the cases of the five former listed misses inside
                                     ``errors`` and ``spill``, and ``order``'s supply case rewritten;
                                     unit benches 10 of 10
Function sign-off of the patched RTL bench, coverage (lines 99.1%, branches 97.8%) and mutants        runs/route_12.rst
                                     (96.7%, control 100%) pass in route-12's sign-off, with the
                                     twelve runs at gate level on the ECO's synthesized and routed
                                     netlists (gatesim 24 of 24); survivor 9 is release 1.0's
Protocol model                       the message model extended (W data in AW order, page data        doc/model_findings.rst
                                     withheld, STT and spill write errors landed or not, a third
                                     tag); ``make model`` passes and finds the planted fault of a
                                     FREE pushing before its clear is answered
Review                               rows 25 to 40 of doc/design_review.rst, each with its covering   doc/design_review.rst
                                     run
ECO layout                           route-12: 7,929 cells added, 3,325 removed, none moved or        runs/route_12.rst
                                     resized, 20,462 nets rerouted, routed clean; copied clock gates
                                     at their registers, split for groups (37 copies), with the
                                     layout's test enable; every port net within 25 um. Earlier
                                     attempts: runs/eco_1.rst
Sign-off of signoff/cps_eco.toml     route-12: SIGNOFF PASS, 29 passed; setup +49.6 ps SS, hold +8.2  runs/route_12.rst
                                     ps FF, clock slew 39.8 ps at TT; route-11 before it failed on an
                                     undriven input and the copied gates' clock slew
                                     (runs/route_11.rst)
Own checks on the ECO's layout       all pass: scan shift through the eight chains, four-state reset, runs/route_12.rst
                                     utilization and Vt mix, clock slew, manufacturing rules, port
                                     nets, throughput 128/128/6/136, power feed points, equivalence
                                     of the routed netlist to the patched RTL, the views' read-back
                                     (worst -1.30 ps against 2 ps) and its fault case
Release bars                         ``signoff run signoff/cps_eco.toml --release`` in route-12's     runs/route_12.rst
                                     clone at ``48dc809``: SIGNOFF PASS, 30 passed, the record check
                                     19 of 19
==================================== ================================================================ ================================

Open points
~~~~~~~~~~~

Release 1.1's clock skew rose from 42.6 ps (route-7) to 87.1 ps
(route-12) with the ECO's copied clock gates, whose registers hang on
their own small trees beside the release's. Its worst hold path is a
scan hop between two copies of one copied gate, 31 ps apart in clock
arrival (+8.2 ps at FF, against route-7's +11.1 ps).

Rebuild
~~~~~~~

Run ``rebuild-1.1``: ``make signoff-1.1`` with the targets of commit
``eb3a5d2``. The release's make built release 1.0 from its frozen RTL and
scripts, applied the ECO to its routed database and ran ``signoff run
signoff/cps_eco.toml`` and its own checks. The sign-off step was killed
by the kernel for want of memory after its frozen check (584 s), when a
sign-off of the grade was started beside it; the make went on with the
own checks and ended with status 1 after 2,690 s, and
``check-release-1.1`` found no report. The sign-off step was then run
again alone in the same extracted tree, on the same build, with the
command that the release's make runs (``signoff run signoff/cps_eco.toml
--out build/eco/signoff/full``)::

  SIGNOFF PASS cps_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``check-release-1.1`` then held it to route-12's verdict and ECO figures::

  release figures: verdict PASS, recorded PASS: ok
  release figures: cells_added 7929, recorded 7929: ok
  release figures: cells_removed 3325, recorded 3325: ok
  release figures: cells_moved 0, recorded 0: ok
  release figures: cells_resized 0, recorded 0: ok
  release figures: nets_rerouted 20462, recorded 20462: ok
  RELEASE FIGURES PASS

Its figures equal route-12's: setup +49.6 ps at SS, hold +8.2 ps at FF,
clock slew 39.8 ps at TT, port skew 19.2 ps, coverage 99.1% of lines and
97.8% of branches, mutants 96.7% (control 100%), and the record check
passed 19 of 19. The ECO's final DEF is the same file as route-12's clean
clone and the working build beside it (sha256 ``1b6b6f32...`` for all
three). Every own check of the commit passed on the rebuilt layout in the
first make: scan shift, four-state reset (RTL and routed netlist from X
and three random starts), layout figures, clock slew, rules, port nets (0
of 1,489 over 25 um), bench figures, the ECO's equivalence jobs
(EQUIVALENT) and the views' read-back (CHECK VIEWS PASS).

Release 1.0
-----------

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure is from run ``route-7`` (commit ``455fa00``, ``make signoff`` in a
clean clone, then ``signoff run signoff/cps.toml --release``). Timing that
rests on the SRAMs is an estimate, since their Liberty is typical only.

======================= ============================== ====================================================== =======
Target                  Specification                  Measured                                               Run
======================= ============================== ====================================================== =======
Core clock, slow corner 1.176 ns                       setup slack +38.8 ps in sign-off                       route-7
Hold, SS, TT and FF     8 ps uncertainty               +11.1 ps at FF (the worst), +18.0 ps at TT, +32.0 ps   route-7
                                                       at SS
Register clock          2.352 ns, divided, synchronous generated on the gate, timed with clk; known after a   route-7
                                                       register reset from any start
Skew at port registers  sign-off's bound               22.8 ps against at most 58.8 ps (clk, SS)              route-7
Clock slew              sign-off's 60 ps at TT; 75 ps  32.7 ps at TT in sign-off; own check: 24,505 clock     route-7
                        on clock paths in both SDCs    pins within 75 ps at SS, TT and FF in both modes
                                                       (worst 63.5 ps)
Scan shift              100 MHz, 8 chains within 10%   8 chains of 2,369 to 2,370 flops; the shift simulation route-7
                                                       passes on the routed netlist
Cells                   about 75,000 (corrected from   81,230 at synthesis, 8 lanes                           route-7
                        50,000; ceiling 100,000)
Starting utilization    52%                            51.99% of the frozen netlist; the current netlist      route-7
                                                       fills 54.26%
Outline                 4:1                            core 418.23 x 104.76 um, die 46,091.8 um2              route-7
Vt mix                  SLVT at most 28%               2.71% of the logic cells                               route-7
DRC                     no class beyond a stock        no judged violation                                    route-7
                        block's
Static IR drop          3%                             2.51% (VSS), 1.61% (VDD), fed at the plan's bumps      route-7
Manufacturing rules     zero                           every count zero on the routed DEF                     route-7
Four-state reset        no control output unknown      RTL and routed netlist from X and three random starts  route-7
                                                       pass
Equivalence             RTL to routed netlist          all three jobs EQUIVALENT, without RTL X taken as free route-7
Gate-level runs         sign-off's gatesim             24 of 24: twelve runs on each netlist, from random and route-7
                                                       all-ones starts
Coverage                90% of lines and branches      lines 98.6%, branches 97.0%                            route-7
Mutants                 sign-off's bars                96.7% of all, 95% of control                           route-7
Throughput, store       128 cycles a page              128                                                    route-7
Throughput, load        128 cycles a page              128                                                    route-7
Eight-sector pages      136 cycles (bound)             136                                                    route-7
Translation hit         6 cycles                       6                                                      route-7
Power in the workload   none set                       91.4 mW at TT, 61.4 mW of it in the SRAMs (estimate)   route-7
Hand-off views          read back                      CHECK VIEWS PASS, worst +1.98 ps against 2 ps          route-7
======================= ============================== ====================================================== =======

Release record
~~~~~~~~~~~~~~

Release 1.0 is commit ``455fa00``, run ``route-7`` (runs/route_7.rst):

- ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone: SIGNOFF PASS,
  28 checks passed, 6 not applicable (frozen, antenna, rebuilt, levels,
  faults, record), with every project check after it passing: scan shift,
  four-state reset, utilization and Vt mix, clock slew, manufacturing
  rules, throughput figures, power feed points, routed equivalence, the
  views' read-back and its fault case.
- ``signoff run signoff/cps.toml --release`` in the same clone: SIGNOFF
  PASS, 29 checks passed (the record check among them, 19 of 19 figures
  within their bounds of runs/signoff.csv), 5 not applicable.
- Hand-off views: ``make views`` from that database, checked by ``make
  check-views`` (doc/integration.rst).
- Rebuild: ``make signoff-1.0`` extracts ``455fa00`` with ``git archive``,
  builds and signs it off with its own Makefile, and compares its
  synthesized netlist and routed final DEF with the digests of
  runs/release_1_0.sha256 (sha256 ``53e67509...`` and ``a20565b6...``); run
  ``rebuild-1.0`` found both equal and gave SIGNOFF PASS again (Rebuild
  below). ``make check-release-fault`` shows the comparison failing on one
  changed DEF line.
- Open items at the release: none was pending in sign-off. The port-net
  check, added after the release, fails on its layout (Open points
  below).
- The worst paths of the release run, with what limits each, are in
  runs/route_7.rst.

Open points
~~~~~~~~~~~

Release 1.0's layout fails the port-net check, which was added after it.
Seven register-port inputs (``s_axil_wdata[0]`` to ``[4]``, ``[7]``,
``s_axil_wstrb[0]``) run 50 um to 60 um to their first buffer, against
25 um. Its commit has no such check, so ``make signoff-1.0`` passes.
Release 1.1's ECO and the 1 GHz grade buffer every port at its pin.

Mutants 9 and 94 survive on release 1.0. Each has an assertion and a
cover, not a proof (runs/bench_3.rst).

Rebuild
~~~~~~~

Run ``rebuild-1.0``: ``make signoff-1.0`` with the targets that commit
``eb3a5d2`` holds. The release's make built synthesis
to GDS, ran ``signoff run signoff/cps.toml`` and its own checks, and ended
with status 0 after 3,551 s::

  SIGNOFF PASS cps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check of that commit passed on the rebuilt layout: scan shift,
four-state reset, layout figures, clock slew (both modes at three
corners), rules (6 counts zero), bench figures, power feed points, the
three equivalence jobs (EQUIVALENT), the views' read-back (CHECK VIEWS
PASS) and its fault case. The record check passed 19 of 19 against the
commit's runs/signoff.csv, so the figures are route-7's.

The synthesized netlist and the routed DEF equal route-7's byte for byte,
as runs/release_1_0.sha256 holds their digests (``check-release-1.0``)::

  build/cps/synth/cps.v: OK
  build/cps/final/cps.def: OK

``make check-release-fault`` changed one line of the rebuilt DEF with
tests/cases/rebuild_cell_flipped.sed, and the digest comparison refused it
while passing the netlist.

Release 1.0's layout predates the port-net check, which fails on it (seven
register-port inputs 50 um to 60 um from their first buffer, against
25 um); release 1.1's ECO buffered them at their pins. Its commit has no
such check, so its own make signoff does not run it.
