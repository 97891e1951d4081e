# Drumlin-CPS

Drumlin-CPS is the compressed page store slice of a CXL memory-expansion
controller. It takes cold 4 KB pages from the tiering engine, compresses
them with a 16-entry dictionary coder, stores them as chains of 512-byte
sectors in the DRAM of one DDR5 channel through a 256-bit AXI4 master, and
returns or frees them on command. It is one flat block, `cps`, on ASAP7 at
850 MHz (1.176 ns) at the SS corner, with eight SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed block of run `route-6` (see runs/), with the
straps above M4 hidden: the macro row on the south edge in data-flow order,
the standard cells above and between the macros.

The block is **not signed off, and release 1.0 has not been made**. The
closing run `route-6` (commit `c5e7b52`, `make signoff` in a clean clone)
ends in SIGNOFF FAIL: 27 checks pass, every goal among them, and the
gate-level runs fail on a fault of the bench's register clock monitor,
which judged the phase before a reset had fixed it. The monitor was
corrected after the run, and the gate-level runs were not judged again.
That item stands in signoff/pending. Because the run did not pass, the
release run (`signoff run signoff/cps.toml --release`) was not made.

## Targets and results

Figures are from run `route-6` (commit `c5e7b52`, `make signoff` in a
clean clone) unless another run is named. Timing that rests on the SRAMs
is an estimate, since their Liberty is typical only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.176 ns | setup slack +38.8 ps in sign-off | route-6 |
| Hold, SS, TT and FF | 8 ps uncertainty | +11.1 ps at FF (the worst), +32.0 ps at SS | route-6 |
| Register clock | 2.352 ns, divided, synchronous | generated on the gate, timed with clk; known after a register reset from any start | route-6 |
| Skew at port registers | sign-off's bound | 22.8 ps against at most 58.8 ps (clk, SS) | route-6 |
| Clock slew | sign-off's 60 ps at TT; 75 ps on clock paths in both SDCs | 32.7 ps at TT in sign-off; own check at SS, TT and FF in both modes passes | route-6 |
| Scan shift | 100 MHz, 8 chains within 10% | 8 chains; the shift simulation passes on the routed netlist | route-6 |
| Cells | about 75,000 (corrected from 50,000; ceiling 100,000) | 81,230 at synthesis, 8 lanes | route-6 |
| Starting utilization | 52% | 51.99% of the frozen netlist; the current netlist fills 54.26% | route-6 |
| Outline | 4:1 | core 418.23 x 104.76 um, die 46,091.8 um2 | route-6 |
| Vt mix | SLVT at most 28% | 2.71% of the logic cells | route-6 |
| DRC | no class beyond a stock block's | no judged violation | route-6 |
| Static IR drop | 3% | 2.51% (VSS), fed at the plan's bumps | route-6 |
| Manufacturing rules | zero | every count zero on the routed DEF | route-6 |
| Four-state reset | no control output unknown | RTL and routed netlist from X and random starts pass | route-6 |
| Equivalence | RTL to routed netlist | all three jobs EQUIVALENT, without RTL X taken as free | route-6 |
| Gate-level runs | sign-off's gatesim | fail on the bench monitor, corrected, not judged again (listed) | route-6 |
| Coverage | 90% of lines and branches | lines 98.6%, branches 97.0% | route-6 |
| Mutants | sign-off's bars | 96.7% of all, 95% of control | route-6 |
| Throughput, store | 128 cycles a page | 128 | route-6 |
| Throughput, load | 128 cycles a page | 128 | route-6 |
| Eight-sector pages | 136 cycles (bound) | 136 | route-6 |
| Translation hit | 6 cycles | 6 | route-6 |
| Power in the workload | none set | 91.4 mW, 61.4 mW of it in the SRAMs (estimate) | route-6 |
| Hand-off views | read back | CHECK VIEWS PASS | route-6 |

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
make bench        # the twelve testbench runs
make model        # the Murphi models (needs rumur)
make ci           # what CI runs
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

- signoff/pending: the gate-level runs (see above).
- Known weaknesses, found by reading the RTL and not tested: a FREE returns
  its sectors before its STT clear is acknowledged, so a failed clear can
  leave an entry on reused sectors; the free stack ignores error responses
  of spill writes and fills; an overwriting STORE gives OK after a link
  error on the old chain; INIT does not wait for the two spill writes that
  the AXI4 master may still hold.
- Mutants 9 and 94 survive; each has an assertion and a cover, not a
  proof (runs/bench_3.rst).
- Input-port hold takes about 2,500 buffers, the largest class left.
- The utilization check was corrected after route-6 and not run again on
  its database.

## Release

Release 1.0 has not been made: the closing run ended in SIGNOFF FAIL on
the gate-level runs, so the release bars were not run.
