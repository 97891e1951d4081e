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

The block is **signed off at release 1.0**: the release run `route-7`
(commit `455fa00`, `make signoff` in a clean clone) gives SIGNOFF PASS,
every project check passes, and the release bars (`--release`) give
SIGNOFF PASS as well. The Release section below names what stays open.
Commits after the release add tests and a check that the release does not
pass: five directed tests of known weaknesses (`make bench-misses`) and
the port-net check, which fails on the release layout, so `make signoff`
at the head of main ends with that own check failing (Open items).

## Targets and results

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
their read-back check are in place (doc/integration.rst). signoff/pending
is empty.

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
| rtl/ | the RTL, one module per file |
| models/ | behavioural models of the SRAM macros |
| tb/ | the top-level testbench, its memory model and reference model; tb/unit/ has unit benches |
| model/ | Murphi models of the command protocol and the cache pipeline (`make model`) |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | the layout scripts, one a stage |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, review table |
| runs/ | records of the runs |

## Building

```
make synth        # synthesis
make place        # floorplan, scan swap, placement, scan stitch
make final        # clock tree, routing, ECO, fill and GDS
make signoff      # the whole sign-off run and the project's own checks
make views        # hand-off views: GDS, DEF, LEF, netlist, Liberty, SPEF, SDC
make bench        # the twelve testbench runs of the sign-off list
make bench-misses # the five directed tests of the listed weaknesses (they fail)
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

None of these is a sign-off item; signoff/pending is empty.

- Four weaknesses, found by reading the RTL: a FREE returns its sectors
  before its STT clear is acknowledged, so a failed clear leaves a valid
  entry on sectors that are then reused; the free stack ignores error
  responses of spill writes and fills; an overwriting STORE gives OK after
  a link error on the old chain; INIT does not wait for the two spill
  writes that the AXI4 master may still hold. Each is shown by a directed
  test that fails on the release RTL (`make bench-misses`, five tests,
  listed misses outside the sign-off bench list). The release's interface
  document still gives the old outcomes for these cases. A trial
  correction (branch `rtlfix-trial`) passes the five but fails the bench's
  `order` test, whose supply case expects the old outcome; it did not land
  (runs/bench_4.rst).
- Mutants 9 and 94 survive; each has an assertion and a cover, not a
  proof (runs/bench_3.rst).
- Input-port hold takes about 2,500 buffers, the largest class left.
- Seven register-port inputs (`s_axil_wdata[0]` to `[4]`, `[7]`,
  `s_axil_wstrb[0]`) have port nets of 50 um to 60 um, because the
  timing-driven placement's repair placed their buffers there; the SS view
  reads up to 1.98 ps of setup optimistic on them, 0.02 ps inside the
  read-back tolerance (doc/integration.rst, Hand-off views). The own check
  `check-port-nets`, added after the release, judges every signal port's
  net against 25 um and fails on route-7's layout on these seven and on
  `clk` (50 um to the tree's root buffer); `make signoff` therefore fails
  on the release layout until the flow is corrected. A flow that keeps the
  port nets out of that repair (branch `portbuf`, trial run route-8)
  brought every signal port within 20.6 um and sign-off's setup slack to
  +76.2 ps, but left one slew miss on the scan enable's buffer tree, which
  sign-off's electrical check failed, and 0.36 um of clock wire off M6 and
  M7, which the rules check failed; it did not land (runs/route_8.rst).
  The ECO stage now stops on such a miss instead of going on. A second
  trial (route-9) also buffered `scan_en` and `scan_mode` at their pins:
  every sign-off check passed but the record check, which fails on the
  moved figures (setup +76.1 ps against route-7's +38.8 ps, wire length
  16% lower), and the own rules check fails on 0.128 um of one clock net
  on M5 (runs/route_9.rst). That branch is not kept. Its change, with
  the clock trunk and branch nets routed first and without timing, is
  flow/next_implementation.patch for the next full re-implementation,
  since the frozen scripts must still rebuild release 1.0.
  `make next-implementation` applies it to a copy under build/, builds
  that to the final DEF and runs the port-net and rules checks: run
  route-10 passes both (longest port net 20.6 um, no clock wire off M6
  and M7, setup +78.1 ps after the ECO stage), and sign-off has not run
  on it (runs/route_10.rst).
- The SRAMs have typical timing only, and the GDS holds them as empty
  cells.
- `make unit-benches` builds and runs the ten unit benches of tb/unit/,
  and all ten pass on the release RTL. Verilator 5.046 splits the large
  C++ function of `cps_front_tb`'s main sequence, into which the tasks with
  `fork ... join` are inlined, and leaves a fork's join variable
  (`__Vfork_2__sync`) declared in an earlier part than its use, so the C++
  does not compile. `join_none` with `wait fork` fails the same way on a
  trigger temporary. `cps_front_tb.f` therefore passes
  `--output-split-cfuncs 0`, which keeps that function whole; the bench is
  otherwise unchanged.

## Release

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
- Open items: as listed above, each with its figure; none is pending in
  sign-off.
