# Drumlin-CPS

Drumlin-CPS is the compressed page store slice of a CXL memory-expansion
controller. It takes cold 4 KB pages from the tiering engine, compresses
them with a 16-entry dictionary coder, stores them as chains of 512-byte
sectors in the DRAM of one DDR5 channel through a 256-bit AXI4 master, and
returns or frees them on command. It is one flat block, `cps`, on ASAP7
with eight SRAM macros. Main holds release 2.0, the 1 GHz grade (1.000 ns
at the SS corner), signed off as configuration `cps_1ghz`. Releases 1.1
and 1.0, at 850 MHz, are built from their own commits.

![routed layout](runs/routed.png)

The picture is the routed block of run `route-20`, drawn from its final
DEF by `make picture` (scripts/layout_picture.py). Fill, decap and tap
cells and the wiring are left out. Above, the standard cells are coloured
by unit and the macros of the south row are outlined and named. A register
or clock gate takes its unit from its instance name, and a logic gate,
whose name synthesis does not keep, takes the unit of most of the cells it
connects to (36 of 61,963 gates are left without one). Clock-tree, hold,
repair and port buffers have no unit. Below is the standard cell density
in 5 um bins of the area beside the macros.

The block is **signed off at release 2.0**: the release run `route-20`
(commit `95c3c1f`, `make signoff SIGNOFF_FLAGS=--record` in a clean clone,
runs/route_20.rst) gives SIGNOFF PASS for signoff/cps_1ghz.toml, 28
checks passed, and every project check on its layout passes;
the release bars (`signoff run signoff/cps_1ghz.toml --release` in the
same clone at `053c119`, which added the run's figures) give SIGNOFF PASS
as well, 29 checks passed, the record check 19 of 19. Releases 1.1 and
1.0 were each rebuilt from their commits and signed off again
(runs/releases.rst; release 1.1's sign-off step ran a second time, alone,
after the first was stopped for memory).

## Targets and results of release 2.0

Every figure is from run `route-20` (commit `95c3c1f`, `make signoff` in
a clean clone). Timing that rests on the SRAMs is an estimate, since
their Liberty is typical only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.000 ns | setup slack +51.7 ps in sign-off (SS, func) | route-20 |
| Hold, SS, TT and FF | 8 ps uncertainty | +10.1 ps at FF (the worst), +17.6 ps at TT, +29.9 ps at SS | route-20 |
| Register clock | 2.000 ns, divided, synchronous | generated on the gate, timed with clk | route-20 |
| Port budgets | 400 ps north, 500 ps AXI4, 0.90 ns of 2.0 ns AXI4-Lite | sign-off's sdc check passes; ready inputs into their output registers with +73.5 ps (`m_axi_wready`) to +192.5 ps (`rsp_ready`) | route-20 |
| Skew at port registers | sign-off's bound | 12.8 ps | route-20 |
| Clock slew | sign-off's 60 ps at TT; 75 ps on clock paths in both SDCs | 28.2 ps at TT in sign-off; own check: 23,095 clock pins within 75 ps at SS, TT and FF in both modes (worst 67.8 ps at SS) | route-20 |
| Clock tree | gates by their registers | insertion delay 297.9 ps mean at SS, skew 41.7 ps; 1,340 clock gates (338 copies) a median 0.8 um from their registers, leading them by a median 28.5 ps | route-19, route-20 |
| Scan shift | 100 MHz, 8 chains within 10% | 8 chains of 2,378 flops; the shift simulation passes on the routed netlist | route-20 |
| Cells | ceiling 100,000 | 82,298 at synthesis | route-20 |
| Starting utilization | recorded, not set (design review row 18) | 54.52% of release 1.x's core (the release freeze's netlist filled 52%) | route-20 |
| Outline and pins | release 1.1's | die 46,091.8 um2; own check: die, rows, every pin's layer, place and order and the macro row equal release 1.1's | route-20 |
| Vt mix | SLVT at most 28% | 4.24% of the logic cells | route-20 |
| DRC | no class beyond a stock block's | no judged violation; 0 router violations | route-20 |
| Static IR drop | 3% | 2.84% (VSS), fed at the plan's bumps, with M8 straps widened to 2.0 um | route-20 |
| Manufacturing rules | zero | every count zero on the routed DEF | route-20 |
| Port nets | 25 um to the first buffer | none of 1,491 signal ports over 25 um; clk drives the tree's root buffer alone | route-20 |
| Four-state reset | no control output unknown | RTL and routed netlist from X and three random starts pass | route-20 |
| Equivalence | RTL to routed netlist | sign-off's equiv and rtl pass; own jobs EQUIVALENT: RTL to the synthesized netlist, that to the scan-stitched placement, and that to the routed netlist with clock gates taken as enables | route-20 |
| Gate-level runs | sign-off's gatesim | 24 of 24: twelve runs on each netlist, from random and all-ones starts | route-20 |
| Coverage | 90% of lines and branches | lines 99.0%, branches 97.7% | route-20 |
| Mutants | sign-off's bars | 96.7% of all, 100% of control | route-20 |
| Throughput, store / load | 128 cycles a page | 128 / 128 | route-20 |
| Eight-sector pages | 136 cycles (bound) | 136 | route-20 |
| Translation hit | 6 cycles | 6 | route-20 |
| Power in the workload | none set | 107.0 mW at TT, 72.1 mW of it in the SRAMs (estimate, macro power scaled to 1 GHz) | route-20 |
| Hold buffers by class | brought down at their causes | by the hold report at FF: 1,602 serve input ports, 1,267 SRAM inputs, 1,104 scan hops, 66 register pairs across or under one gate, and 3,860 serve no one class (release 1.0 had about 9,500, 2,500 at inputs) | route-20 |
| Hand-off views | read back | CHECK VIEWS PASS, worst -0.77 ps against 2 ps; the fault case is refused | route-20 |

## Release 2.0, the 1 GHz grade

The grade keeps release 1.1's function, ports, outline, pin places and
order, macro row and floorplan, so the chip's floorplan takes either grade.
Its clocks are `clk` at 1.000 ns and `clk_reg` at 2.000 ns, with port
budgets of 400 ps north and on `reg_clk_phase`, 500 ps on `m_axi_`,
0.90 ns of 2.0 ns on `s_axil_` and 1.000 ns on the reset inputs
(constraints/, where `CPS_GRADE=850mhz` gives release 1.x's figures).

| Item | State | Record |
|---|---|---|
| Release 1.1's function in rtl/ and tb/ | the change of the former ECO patch taken in as ordinary RTL; the top-level bench equals the locked release 1.1 bench | commit `05f6a6b` |
| Work list | release 1.1's routed database at 1.000 ns, nothing changed: 2,585 failing endpoints, worst -148.0 ps, by class; the same RTL placed and routed afresh at 1.000 ns met every class (route-13 +37.3 ps), so the list was the 850 MHz repair's | runs/timing_1ghz.rst, runs/route_13.rst |
| Ready inputs | `m_axi_awready`, `wready`, `arready`, `s_axil_rready`, `bready`, `pgo_ready` and `rsp_ready` reach only the load enables of a two-entry output buffer, through one gate; other inputs registered at their pins | doc/spec.rst, Speed grade of 1 GHz |
| Free-stack pop | decided a cycle earlier from a registered pop buffer | doc/spec.rst |
| Loops | unchanged: at route-13's placement the group loop had +70.5 ps and the dictionary loop +76.2 ps (plan: +33 ps before the tree), SLVT 4.6% of cells; the specification names the group loop's fallback (a next offset precomputed for every position of the window) | runs/route_13.rst |
| Review | plan rows 16 to 18 as rows 41 to 43; the one-reader review of the RTL changes found two faults of the response counters, fixed with directed cases (rows 44 and 45) | doc/design_review.rst |
| Row 16's benches | tb/unit/cps_ready_pulse_tb.sv (the whole slice with one-cycle pulses on every driven ready), tb/unit/cps_out_buffer_tb.sv, and the AXI4 master's, front end's and datapath's unit benches with ready pulses | `make unit-benches` |
| Protocol models | unchanged, since no protocol state changed; `make model` passes (6 min 53 s on a loaded machine) | doc/model_findings.rst |
| Flow | pins from release 1.1's table, port nets kept out of placement repair, clock gates at the centre of their clock pins and copied for groups of registers beyond 24 um, no clock gate behind an input port, a timed detailed route with off-layer trunk nets routed again, 15 ps setup margin in repair, M8 straps at 2.0 um | runs/route_13.rst, runs/route_16.rst, runs/route_20.rst |

## RTL freeze of the grade

The grade's RTL is frozen at commit `95c3c1f`. Its synthesis gives
82,306 cells and 19,026 registers (23,889.3 um2 with the SRAMs, before
scan), which fills 54.52% of release 1.x's core of 43,813.8 um2. The
outline is release 1.x's, fixed at that release's freeze from 52% of its
netlist (22,780.9 um2):

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 418.23 | 104.76 | 43,813.8 |
| Die (2.16 um margin) | 422.55 | 109.08 | 46,091.8 (die_area_um2) |

A later change of the RTL needs a reason from a report, a review or a
failing test, and is recorded in runs/.

## Releases 1.1 and 1.0

Both are rebuilt from their commits by `make signoff-1.1` and `make
signoff-1.0`, which extract the commit with `git archive` into build/,
run its own `make signoff` there and hold the result to the release's
record (runs/releases.rst). Release 1.1 is commit `48dc809`, whose
configuration route-12's release bars judged; it is release 1.0's routed
database with an ECO, and the ECO's scripts (eco/eco.mk and the scripts
beside it) live in that commit. Release 1.0 is commit `455fa00` (route-7).

### Targets and results of release 1.1

Every figure is from run `route-12` (commit `ed8c55c`, `make signoff` in
a clean clone), and the release bars from the same clone at `48dc809`,
which corrected the ECO's goals. Timing that
rests on the SRAMs is an estimate, since their Liberty is typical only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.176 ns | setup slack +49.6 ps in sign-off | route-12 |
| Hold, SS, TT and FF | 8 ps uncertainty | +8.2 ps at FF (the worst), +15.0 ps at TT, +26.6 ps at SS | route-12 |
| Skew at port registers | sign-off's bound | 19.2 ps against at most 58.8 ps (clk, SS) | route-12 |
| Clock slew | sign-off's 60 ps at TT; 75 ps on clock paths in both SDCs | 39.8 ps at TT in sign-off; own check: 24,765 clock pins within 75 ps at SS, TT and FF in both modes (worst 63.0 ps) | route-12 |
| Scan shift | 100 MHz, 8 chains within 10% | 8 chains of 2,369 to 2,399 flops; the shift simulation passes on the routed netlist | route-12 |
| Cells | about 75,000 (ceiling 100,000) | 80,408 at synthesis of the patched RTL | route-12 |
| Utilization | 52% at the start | 53.99% of the patched netlist; 94.35% placed with taps and fill | route-12 |
| Outline | 4:1 | release 1.0's: core 418.23 x 104.76 um, die 46,091.8 um2 | route-12 |
| ECO size | goals derived from the patch's 6,073 cells | 7,929 cells added (at most 9,109), 3,325 removed (at most 6,073), none moved or resized, 20,462 nets rerouted (at most 36,438) | route-12 |
| Vt mix | SLVT at most 28% | 3.54% of the logic cells | route-12 |
| DRC | no class beyond a stock block's | no judged violation; 0 router violations | route-12 |
| Static IR drop | 3% | 2.51% (VSS), fed at the plan's bumps | route-12 |
| Manufacturing rules | zero | every count zero on the routed DEF | route-12 |
| Port nets | 25 um to the first buffer | none of 1,489 signal ports over 25 um; clk drives the tree's root buffer alone, as the specification states | route-12 |
| Four-state reset | no control output unknown | patched RTL and routed netlist from X and three random starts pass | route-12 |
| Equivalence | patched RTL to routed netlist | sign-off's equiv and rtl pass; own jobs EQUIVALENT: patched RTL to its synthesized netlist, and that to the ECO's routed netlist | route-12 |
| Gate-level runs | sign-off's gatesim | 24 of 24: twelve runs on each netlist, from random and all-ones starts | route-12 |
| Coverage | 90% of lines and branches | lines 99.1%, branches 97.8% | route-12 |
| Mutants | sign-off's bars | 96.7% of all, 100% of control | route-12 |
| Throughput, store / load | 128 cycles a page | 128 / 128 | route-12 |
| Eight-sector pages | 136 cycles (bound) | 136 | route-12 |
| Translation hit | 6 cycles | 6 | route-12 |
| Power in the workload | none set | 91.7 mW at TT, 61.4 mW of it in the SRAMs (estimate) | route-12 |
| Hand-off views | read back | CHECK VIEWS PASS, worst -1.30 ps against 2 ps; the fault case is refused | route-12 |

### Release 1.1, what changed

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

| Item | State | Record |
|---|---|---|
| RTL and bench change | the patch of commit `48dc809` (eco/release_1_1.patch there): 41 registers added, 1 removed; bench 12 of 12 runs within the 40 s budget, with the cases of the five former listed misses inside `errors` and `spill`, and `order`'s supply case rewritten; unit benches 10 of 10 | runs/bench_5.rst, runs/bench_6.rst |
| Function sign-off of the patched RTL | bench, coverage (lines 99.1%, branches 97.8%) and mutants (96.7%, control 100%) pass in route-12's sign-off, with the twelve runs at gate level on the ECO's synthesized and routed netlists (gatesim 24 of 24); survivor 9 is release 1.0's | runs/route_12.rst |
| Protocol model | the message model extended (W data in AW order, page data withheld, STT and spill write errors landed or not, a third tag); `make model` passes and finds the planted fault of a FREE pushing before its clear is answered | doc/model_findings.rst |
| Review | rows 25 to 40 of doc/design_review.rst, each with its covering run | doc/design_review.rst |
| ECO layout | route-12: 7,929 cells added, 3,325 removed, none moved or resized, 20,462 nets rerouted, routed clean; copied clock gates at their registers, split for groups (37 copies), with the layout's test enable; every port net within 25 um. Earlier attempts: runs/eco_1.rst | runs/route_12.rst |
| Sign-off of signoff/cps_eco.toml | route-12: SIGNOFF PASS, 29 passed; setup +49.6 ps SS, hold +8.2 ps FF, clock slew 39.8 ps at TT; route-11 before it failed on an undriven input and the copied gates' clock slew (runs/route_11.rst) | runs/route_12.rst |
| Own checks on the ECO's layout | all pass: scan shift through the eight chains, four-state reset, utilization and Vt mix, clock slew, manufacturing rules, port nets, throughput 128/128/6/136, power feed points, equivalence of the routed netlist to the patched RTL, the views' read-back (worst -1.30 ps against 2 ps) and its fault case | runs/route_12.rst |
| Release bars | `signoff run signoff/cps_eco.toml --release` in route-12's clone at `48dc809`: SIGNOFF PASS, 30 passed, the record check 19 of 19 | runs/route_12.rst |

### Targets and results of release 1.0

Every figure is from run `route-7` (commit `455fa00`, `make signoff` in a
clean clone, then `signoff run signoff/cps.toml --release`). Timing that
rests on the SRAMs is an estimate, since their Liberty is typical only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.176 ns | setup slack +38.8 ps in sign-off | route-7 |
| Hold, SS, TT and FF | 8 ps uncertainty | +11.1 ps at FF (the worst), +18.0 ps at TT, +32.0 ps at SS | route-7 |
| Register clock | 2.352 ns, divided, synchronous | generated on the gate, timed with clk; known after a register reset from any start | route-7 |
| Skew at port registers | sign-off's bound | 22.8 ps against at most 58.8 ps (clk, SS) | route-7 |
| Clock slew | sign-off's 60 ps at TT; 75 ps on clock paths in both SDCs | 32.7 ps at TT in sign-off; own check: 24,505 clock pins within 75 ps at SS, TT and FF in both modes (worst 63.5 ps) | route-7 |
| Scan shift | 100 MHz, 8 chains within 10% | 8 chains of 2,369 to 2,370 flops; the shift simulation passes on the routed netlist | route-7 |
| Cells | about 75,000 (corrected from 50,000; ceiling 100,000) | 81,230 at synthesis, 8 lanes | route-7 |
| Starting utilization | 52% | 51.99% of the frozen netlist; the current netlist fills 54.26% | route-7 |
| Outline | 4:1 | core 418.23 x 104.76 um, die 46,091.8 um2 | route-7 |
| Vt mix | SLVT at most 28% | 2.71% of the logic cells | route-7 |
| DRC | no class beyond a stock block's | no judged violation | route-7 |
| Static IR drop | 3% | 2.51% (VSS), 1.61% (VDD), fed at the plan's bumps | route-7 |
| Manufacturing rules | zero | every count zero on the routed DEF | route-7 |
| Four-state reset | no control output unknown | RTL and routed netlist from X and three random starts pass | route-7 |
| Equivalence | RTL to routed netlist | all three jobs EQUIVALENT, without RTL X taken as free | route-7 |
| Gate-level runs | sign-off's gatesim | 24 of 24: twelve runs on each netlist, from random and all-ones starts | route-7 |
| Coverage | 90% of lines and branches | lines 98.6%, branches 97.0% | route-7 |
| Mutants | sign-off's bars | 96.7% of all, 95% of control | route-7 |
| Throughput, store | 128 cycles a page | 128 | route-7 |
| Throughput, load | 128 cycles a page | 128 | route-7 |
| Eight-sector pages | 136 cycles (bound) | 136 | route-7 |
| Translation hit | 6 cycles | 6 | route-7 |
| Power in the workload | none set | 91.4 mW at TT, 61.4 mW of it in the SRAMs (estimate) | route-7 |
| Hand-off views | read back | CHECK VIEWS PASS, worst +1.98 ps against 2 ps | route-7 |

### Release 1.0

Release 1.0 is commit `455fa00`, run `route-7` (runs/route_7.rst):

- `make signoff SIGNOFF_FLAGS=--record` in a clean clone: SIGNOFF PASS,
  28 checks passed, 6 not applicable (frozen, antenna, rebuilt, levels,
  faults, record), with every project check after it passing: scan shift,
  four-state reset, utilization and Vt mix, clock slew, manufacturing
  rules, throughput figures, power feed points, routed equivalence, the
  views' read-back and its fault case.
- `signoff run signoff/cps.toml --release` in the same clone: SIGNOFF
  PASS, 29 checks passed (the record check among them, 19 of 19 figures
  within their bounds of runs/signoff.csv), 5 not applicable.
- Hand-off views: `make views` from that database, checked by `make
  check-views` (doc/integration.rst).
- Rebuild: `make signoff-1.0` extracts `455fa00` with `git archive`,
  builds and signs it off with its own Makefile, and compares its
  synthesized netlist and routed final DEF with the digests of
  runs/release_1_0.sha256 (sha256 `53e67509...` and `a20565b6...`); run
  `rebuild-1.0` found both equal and gave SIGNOFF PASS again
  (runs/releases.rst). `make check-release-fault` shows the comparison
  failing on one changed DEF line.
- Open items at the release: none was pending in sign-off. The port-net
  check, added after the release, fails on its layout (Open items).
- The worst paths of the release run, with what limits each, are in
  runs/route_7.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL of the grade, one module per file |
| models/ | behavioural models of the SRAM macros |
| tb/ | the top-level testbench (release 1.1's, locked), its memory model and reference model; tb/unit/ has unit benches |
| model/ | Murphi models of the command protocol and the cache pipeline (`make model`) |
| constraints/ | SDC for the functional and scan-shift modes of both grades |
| flow/ | the layout scripts, one a stage, and release 1.1's pin table |
| scripts/ | the project's own checks and reports, and the release rebuild targets |
| signoff/ | the grade's sign-off configuration, the locked limits and the open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, review table |
| runs/ | records of the runs |

## Building

```
make synth        # synthesis
make place        # floorplan, scan swap, placement, scan stitch
make final        # clock tree, routing, ECO, fill and GDS
make signoff      # the grade's sign-off and the own checks and reports on its layout
make signoff-1.1  # release 1.1 built and signed off from 48dc809
make signoff-1.0  # release 1.0 built and signed off from 455fa00
make views        # hand-off views: GDS, DEF, LEF, netlist, Liberty, SPEF, SDC
make bench        # the twelve testbench runs of the sign-off list
make unit-benches # the unit benches of tb/unit
make model        # the Murphi models (needs rumur)
make timing-paths # a database's failing endpoints by path class (TIMING_DB)
make ci           # what CI runs
```

CI runs `.ci/run`, which calls `make ci`: the function group of the
grade's sign-off (lock, design, bench, mutants, coverage), the flow
through placement with its constraint, placement and equivalence checks,
`signoff run --early` on the placed DEF, and the fault cases of the own
checks. The build folder is `build/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it signs the block off. Synthesis, layout,
simulation and equivalence tools, their versions and which runs each step
are listed in tools/README.rst. Verilator, OpenROAD and KLayout run the
testbench, the checks and the pictures, and rumur the protocol models.

The command measures skew at the port registers and clock slew at the
typical corner. The project's own checks, run by `make signoff` after it,
cover what it does not: scan shift through every chain, the four-state
reset, utilization and Vt mix, clock slew at every clock-tree pin at each
corner and mode, the manufacturing rules, the port nets, the outline and
pins against release 1.1, the throughput figures and the power feed
points. `make check-faults` shows each of them refusing a bad input. The
routed netlist is also proven equal to the synthesized one (`make
equivalence-routed`).

## Open items

signoff/pending is empty: release 2.0's sign-off has nothing open, and
releases 1.1 and 1.0 keep their own lists in their commits.

Other open points, none of them a sign-off item:

- Release 1.0's layout fails the port-net check, which was added after it:
  seven register-port inputs (`s_axil_wdata[0]` to `[4]`, `[7]`,
  `s_axil_wstrb[0]`) run 50 um to 60 um to their first buffer, against
  25 um. Its commit has no such check, so `make signoff-1.0` passes;
  release 1.1's ECO and the grade buffer every port at its pin.
- Release 1.1's clock skew rose from 42.6 ps (route-7) to 87.1 ps
  (route-12) with the ECO's copied clock gates, whose registers hang on
  their own small trees beside the release's, and its worst hold path is a
  scan hop between two copies of one copied gate, 31 ps apart in clock
  arrival (+8.2 ps at FF, against route-7's +11.1 ps).
- In the grade only the register clock's gate leads its registers by over
  60 ps (100.8 ps at SS, 291 registers across the register file); it is
  the source of `clk_reg` and is not copied.
- Hold buffers in the grade: the hold report gives 1,602 at input ports,
  1,267 at SRAM inputs and 1,104 on scan hops at FF, and 3,860 that it
  cannot put in a class, since their checks meet hold without them in its
  placement-estimate timing.
- The output buffers' payload registers load every cycle while a channel
  is empty (one gate from the ready allows no other term), which costs
  clock power on the 289-bit W channel; not measured apart.
- Mutants 9 and 94 survive on release 1.0; each has an assertion and a
  cover, not a proof (runs/bench_3.rst).
- The SRAMs have typical timing only, and the GDS holds them as empty
  cells.
- `cps_front_tb.f` passes `--output-split-cfuncs 0` to Verilator, since
  Verilator 5.046 splits the C++ function of the bench's main sequence,
  into which the tasks with `fork ... join` are inlined, and leaves a
  fork's join variable (`__Vfork_2__sync`) declared in an earlier part
  than its use.
