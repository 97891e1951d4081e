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

The picture shows run `route-20`'s routed block without fill, decap and
tap cells or wiring (scripts/layout_picture.py). Above, the standard cells
are coloured by unit, which a logic gate takes from most of the cells it
connects to, and the macros are outlined. Below is the cell density.

## Release 2.0

The block is **signed off at release 2.0**: run `route-20` (commit
`95c3c1f`, `make signoff SIGNOFF_FLAGS=--record` in a clean clone,
runs/route_20.rst) gives SIGNOFF PASS for signoff/cps_1ghz.toml, 28
checks passed, with every project check passing. The release bars (at
`053c119`, which added the run's figures) give SIGNOFF PASS, 29 passed,
the record check 19 of 19. Figures resting on the SRAMs' typical-only
Liberty are estimates. runs/releases.rst gives what changed from 1.1.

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

## Open items

signoff/pending is empty; releases 1.1 and 1.0 keep their lists in their
commits. Other open points, none a sign-off item, are given in full with
each release in runs/releases.rst:

- Release 1.0's layout fails the later port-net check on seven
  register-port inputs (50 um to 60 um against 25 um), and its mutants 9
  and 94 survive.
- Release 1.1's copied clock gates raised its skew from 42.6 ps to
  87.1 ps, and its worst hold path is a scan hop between two copies.
- In release 2.0 the register clock's gate leads its 291 registers by
  100.8 ps at SS, 3,860 hold buffers fall in no class of the hold report,
  and the output buffers' payload registers load every cycle while empty.
- The SRAMs have typical timing only and are empty cells in the GDS.
- tb/unit/cps_front_tb.f turns off Verilator 5.046's function splitting,
  which breaks a fork's join in the bench.

## Earlier releases

Release 1.1 is commit `48dc809`, run `route-12`: release 1.0 with an ECO
for the plan's ordering rules on AXI4 error responses. `make signoff-1.1`
rebuilds it and holds it to route-12's verdict and ECO figures. Release
1.0 is commit `455fa00`, run `route-7`, and `make signoff-1.0` rebuilds
its netlist and routed DEF byte for byte. Both rebuilds gave SIGNOFF PASS
again. `make signoff-2.0` rebuilds release 2.0 from `053c119`, and its
record will be added to runs/releases.rst, which holds each release's
targets, changes and rebuild record.

## Building

```
make synth        # synthesis
make place        # floorplan, scan swap, placement, scan stitch
make final        # clock tree, routing, ECO, fill and GDS
make signoff      # sign-off, then the own checks and reports
make signoff-2.0  # release 2.0 rebuilt from 053c119
make signoff-1.1  # release 1.1 rebuilt from 48dc809
make signoff-1.0  # release 1.0 rebuilt from 455fa00
make views        # hand-off views (GDS, DEF, LEF, netlist, Liberty, SPEF, SDC)
make bench        # the twelve testbench runs
make unit-benches # the unit benches
make model        # the Murphi models (needs rumur)
make timing-paths # failing endpoints by path class (TIMING_DB)
make picture      # layout picture (PICTURE_DEF, PICTURE)
make ci           # what CI runs
```

CI runs
```

CI (`.ci/run`, `make ci`) runs the sign-off's function group (lock,
design, bench, mutants, coverage), the flow through placement with its
constraint, placement and equivalence checks, `signoff run --early` on
the placed DEF, and the own checks' fault cases. The build folder is
`build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, models/ | the grade's RTL, one module per file; SRAM models |
| tb/ | the locked top-level testbench, memory and reference models; unit benches in tb/unit/ |
| model/ | Murphi models of the command protocol and cache pipeline |
| constraints/ | SDC of both modes and grades |
| flow/ | layout scripts, one a stage, and release 1.1's pin table |
| scripts/ | own checks, reports, pictures and release rebuilds |
| signoff/ | sign-off configuration, locked limits, open items |
| tools/ | all that names the synthesis, layout, simulation and equivalence tools |
| doc/ | specification, interface, integration notes, review table |
| runs/ | records of the runs and the releases |

## Tools

The machine's `signoff` command is required and is the project's
sign-off: only its `SIGNOFF PASS` signs the block off. tools/README.rst
lists the synthesis, layout, simulation and equivalence tools, their
versions and steps. Verilator, OpenROAD and KLayout run the testbench,
checks and pictures, and rumur the protocol models.

The command measures port-register skew and clock slew at the typical
corner. The own checks, which `make signoff` runs after it, cover the
rest: scan shift through every chain, the four-state reset, utilization
and Vt mix, clock slew at every clock-tree pin at each corner and mode,
the manufacturing rules, the port nets, outline and pins against release
1.1, the throughput figures and the power feed points. `make
check-faults` shows each refusing a bad input, and `make
equivalence-routed` proves the routed netlist equal to the synthesized
one.
