# Drumlin-CPS

Drumlin-CPS is the compressed page store slice of a CXL memory-expansion
controller. It takes cold 4 KB pages from the tiering engine, compresses
them with a 16-entry dictionary coder, stores them as chains of 512-byte
sectors in the DRAM of one DDR5 channel through a 256-bit AXI4 master, and
returns or frees them on command. It is one flat block, `cps`, on ASAP7 at
850 MHz (1.176 ns) at the SS corner, with eight SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed block of the release run `route-7` (see runs/),
with the straps above M4 hidden: the macro row on the south edge in
data-flow order, the standard cells above and between the macros.

The block is **signed off at release 1.1**: the release run `route-12`
(commit `ed8c55c`, `make signoff SIGNOFF_FLAGS=--record` in a clean
clone, runs/route_12.rst) gives SIGNOFF PASS for signoff/cps_eco.toml,
every project check on the ECO's layout passes, and the release bars
(`signoff run signoff/cps_eco.toml --release`) give SIGNOFF PASS as
well, 30 checks passed. Release 1.1
changes what the slice does after an AXI4 error response (the plan's
ordering rules for error responses) and is made as an ECO on release
1.0's routed database: the RTL and bench change is the patch
eco/release_1_1.patch, which make applies to a copy, and the ECO's stages
(eco/eco.mk) change the routed database, with release 1.0's die, pins,
pin order and cell places kept. `make signoff` at the head of main builds
release 1.0, applies the ECO and signs off release 1.1; `make signoff-1.0`
re-signs release 1.0 on its own database, and `make check-rebuild`
shows that the checkout still rebuilds release 1.0's database byte for
byte (runs/route_10.rst; release 1.0's RTL and scripts have not changed
since).

Release 1.0 (run `route-7`, commit `455fa00`) was signed off before it;
its layout fails the port-net check added after it (Open items).

![release 1.1 ECO](runs/eco_routed.png)

The second picture is route-12's layout, with the 7,929 cells that the
ECO added in red.

## Targets and results of release 1.1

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

## Targets and results of release 1.0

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

## What is closed

Issue by issue, the records in runs/ give the runs behind each step. The
closure work after the first full pass fixed the clock tree and its hold
buffers, the clock slew limit, the register clock from an unknown start,
load throughput (133 to 128 cycles), eight-sector pages (137 to 136), the
IR drop at the plan's bumps, two functional faults and two surviving
mutants (runs/bench_3.rst, runs/route_6.rst). The hand-off views and
their read-back check are in place (doc/integration.rst). Release 1.0
was signed off with signoff/pending empty. Release 1.1 (issue 12) turned
the error-path faults of runs/bench_4.rst into an ECO on release 1.0's
routed database and closed its first sign-off's misses in route-12
(runs/route_11.rst, runs/route_12.rst); signoff/pending now holds only
release 1.0's port-net row (Open items).

## RTL freeze

The RTL is frozen at commit `68e2e39`. Synthesis of it gives 75,319 cells
and 17,280 registers, and the netlist before scan, SRAMs included, covers
22,780.9 um2. At the 52% starting utilization in a 4:1 core that gives the
outline that `flow/config.mk` now fixes (388 rows of 7,745 sites):

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 418.23 | 104.76 | 43,813.8 |
| Die (2.16 um margin) | 422.55 | 109.08 | 46,091.8 (die_area_um2) |

A later change of the RTL needs a reason from a report, a review or a
failing test, and is recorded in runs/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL of release 1.0, frozen, one module per file |
| eco/ | release 1.1: the RTL and bench patch and the ECO's stages on release 1.0's routed database |
| models/ | behavioural models of the SRAM macros |
| tb/ | the top-level testbench, its memory model and reference model; tb/unit/ has unit benches |
| model/ | Murphi models of the command protocol and the cache pipeline (`make model`) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | the layout scripts, one a stage |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations (cps.toml for release 1.0, cps_eco.toml for release 1.1), the locked limits and the open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, review table |
| runs/ | records of the runs |

## Building

```
make synth        # synthesis
make place        # floorplan, scan swap, placement, scan stitch
make final        # clock tree, routing, ECO, fill and GDS
make signoff      # release 1.1: release 1.0 built, the ECO, its sign-off and the own checks on its layout
make signoff-1.0  # release 1.0's sign-off on its own database and the own checks
make eco          # release 1.1's ECO on release 1.0's routed database (eco/eco.mk)
make eco-points   # the register points that release 1.1 changes, found at RTL level
make eco-bench    # the twelve bench runs on the patched RTL and bench
make views        # hand-off views: GDS, DEF, LEF, netlist, Liberty, SPEF, SDC
make bench        # the twelve testbench runs of the sign-off list
make unit-benches # the unit benches of tb/unit
make model        # the Murphi models (needs rumur)
make ci           # what CI runs
make check-rebuild       # release 1.0 built from its archive, compared with this checkout's build
make next-implementation # the flow patch for the next re-implementation, built in a copy
```

CI runs `.ci/run`, which calls `make ci`. The build folder is `build/`.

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
corner and mode, the manufacturing rules and the throughput figures.
`make check-faults` shows each of them refusing a bad input. The routed
netlist is also proven equal to the synthesized one (`make
equivalence-routed`).

## Open items

signoff/pending holds one row, for release 1.0's layout; release 1.1's
sign-off has none open:

- `check-port-nets` on release 1.0's layout (`make signoff-1.0`): seven
  register-port inputs (`s_axil_wdata[0]` to `[4]`, `[7]`,
  `s_axil_wstrb[0]`) run 50 um to 60 um to their first buffer, against
  25 um, because the timing-driven placement's repair put the buffers by
  their loads. The SS view reads up to 1.98 ps of setup optimistic on
  them, 0.02 ps inside the read-back tolerance (doc/integration.rst,
  Hand-off views). Release 1.1's ECO buffers them at their pins: on
  route-12's layout no port net is over the limit and the views' worst
  port is 1.30 ps. The clock port is judged apart, as the root of the
  clock tree (50 um to its root buffer), whose slew and latency the clock
  checks judge. For the next full re-implementation the port nets are
  kept out of that repair by flow/next_implementation.patch (`make
  next-implementation`, run route-10: longest port net 20.6 um, rules
  check passing, setup +78.1 ps after the ECO stage; runs/route_10.rst),
  since the frozen scripts must still rebuild release 1.0.

Other open points, none of them a sign-off item:

- Mutants 9 and 94 survive on release 1.0; each has an assertion and a
  cover, not a proof (runs/bench_3.rst).
- Input-port hold takes about 2,500 buffers, the largest class left.
- The SRAMs have typical timing only, and the GDS holds them as empty
  cells.
- `cps_front_tb.f` passes `--output-split-cfuncs 0` to Verilator, since
  Verilator 5.046 splits the C++ function of the bench's main sequence,
  into which the tasks with `fork ... join` are inlined, and leaves a
  fork's join variable (`__Vfork_2__sync`) declared in an earlier part
  than its use. With it, the ten unit benches build and pass, on the
  release RTL and on the patched one.

## Release 1.1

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
| RTL and bench change | eco/release_1_1.patch: 41 registers added, 1 removed; bench 12 of 12 runs within the 40 s budget, with the cases of the five former listed misses inside `errors` and `spill`, and `order`'s supply case rewritten; unit benches 10 of 10 | runs/bench_5.rst, runs/bench_6.rst |
| Function sign-off of the patched RTL | bench, coverage (lines 99.1%, branches 97.8%) and mutants (96.7%, control 100%) pass in route-12's sign-off, with the twelve runs at gate level on the ECO's synthesized and routed netlists (gatesim 24 of 24); CI runs the function group on the patched RTL; survivor 9 is release 1.0's | runs/route_12.rst |
| Protocol model | the message model extended (W data in AW order, page data withheld, STT and spill write errors landed or not, a third tag); `make model` passes and finds the planted fault of a FREE pushing before its clear is answered | doc/model_findings.rst |
| Review | rows 25 to 40 of doc/design_review.rst, each with its covering run | doc/design_review.rst |
| Release 1.0 rebuilt exactly | `make check-rebuild`: synthesized netlist and routed DEF equal byte for byte | runs/route_10.rst |
| ECO layout | route-12: 7,929 cells added, 3,325 removed, none moved or resized, 20,462 nets rerouted, routed clean; copied clock gates at their registers, split for groups (37 copies), with the layout's test enable; every port net within 25 um. Earlier attempts: runs/eco_1.rst | runs/route_12.rst |
| Sign-off of signoff/cps_eco.toml | route-12: SIGNOFF PASS, 29 passed; setup +49.6 ps SS, hold +8.2 ps FF, clock slew 39.8 ps at TT; route-11 before it failed on an undriven input and the copied gates' clock slew (runs/route_11.rst) | runs/route_12.rst |
| Own checks on the ECO's layout | all pass: scan shift through the eight chains, four-state reset, utilization and Vt mix, clock slew, manufacturing rules, port nets, throughput 128/128/6/136, power feed points, equivalence of the routed netlist to the patched RTL, the views' read-back (worst -1.30 ps against 2 ps) and its fault case | runs/route_12.rst |
| Release bars | `signoff run signoff/cps_eco.toml --release` in route-12's clone at `48dc809`: SIGNOFF PASS, 30 passed, the record check 19 of 19 | runs/route_12.rst |

## Release 1.0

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
- Rebuild: `make check-rebuild` extracts `455fa00` with `git archive`,
  builds it with its own Makefile on 4 threads and compares its
  synthesized netlist and routed final DEF with this checkout's build.
  Both files are the same byte for byte (sha256 `53e67509...` and
  `a20565b6...`), and no line is left out of the comparison.
  `make check-rebuild-fault` shows the comparison failing on one changed
  DEF line.
- Open items at the release: none was pending in sign-off. The port-net
  check, added after the release, now fails on its layout (Open items).
- The worst paths of the release run, with what limits each, are in
  runs/route_7.rst.
