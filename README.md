# Drumlin-CPS

Drumlin-CPS is the compressed page store slice of a CXL memory-expansion
controller. It takes cold 4 KB pages from the tiering engine, compresses
them with a 16-entry dictionary coder, stores them as chains of 512-byte
sectors in the DRAM of one DDR5 channel through a 256-bit AXI4 master, and
returns or frees them on command. It is one flat block, `cps`, on ASAP7 at
850 MHz (1.176 ns) at the SS corner, with eight SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed block of run `route-5` (see runs/), with the
straps above M4 hidden: the macro row on the south edge in data-flow order,
the standard cells above and between the macros.

The block is **not signed off**. The frozen RTL has been taken from a clean
checkout through the whole flow, ECO included, to a merged GDS. The whole
sign-off run on it ends in SIGNOFF OPEN: 27 checks pass, and the one miss,
the load throughput goal, is listed. The project's own checks miss the
eight-sector page bound by one cycle and the four-state reset of a netlist
from X. Every open item is in signoff/pending with its figure and cause.

## Targets and results

Figures are from run `route-5` (commit `44e3061`, `make signoff` in a
clean checkout) unless another run is named. Timing that rests on the
SRAMs is an estimate, since their Liberty is typical only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.176 ns | setup slack +66.5 ps in sign-off; +56.6 ps, TNS 0 in the flow after the ECO | route-5 |
| Hold, SS, TT and FF | 8 ps uncertainty | +14.7 ps at FF (the worst) and +33.7 ps at SS in sign-off; +33.9 ps at SS and +15.2 ps at FF in the flow | route-5 |
| Placed slack (target -59 ps or better) | within 5% of 1.176 ns | +52.9 ps with scan flops, clock gates, 5% OCV and 35 ps | route-5 |
| Register clock | 2.352 ns, divided, synchronous | generated on the gate, timed with clk | route-5 |
| Skew at port registers | sign-off's bound | 14.5 ps against at most 58.8 ps (clk, SS) | route-5 |
| Clock slew | sign-off's 60 ps at TT; the SDC's limits | 40.3 ps at TT in sign-off; own check at SS, TT and FF in both modes passes | route-5 |
| Scan shift | 100 MHz, 8 chains within 10% | 8 chains of 2,159 to 2,160 flops; the shift simulation passes on the routed netlist | route-5 |
| Cells | about 50,000 (ceiling 100,000) | 75,319 at synthesis, 8 lanes | route-5 |
| Starting utilization | 52% | 51.99% (388 rows of 7,745 sites) | route-5 |
| Outline | 4:1 | core 418.23 x 104.76 um, die 422.55 x 109.08 um | route-5 |
| Vt mix | SLVT at most 28% | 0.92% of the logic cells | route-5 |
| Layers | signals M1 to M7, power M8 and M9 | held by the placed-design check | route-5 |
| DRC | no class beyond a stock block's | no judged violation (42,743 markers in the 13 rules that stock blocks break too) | route-5 |
| Static IR drop | 3% | 1.79% (VSS) and 1.02% (VDD), with ideal supplies at the M9 pins | route-5 |
| Manufacturing rules | zero | every count zero on the routed DEF: clock layers and spacing, padding, blocked M7 tracks | route-5 |
| Four-state reset | no control output unknown | RTL passes; routed netlist passes from random starts, fails from X (listed) | route-5 |
| Equivalence | RTL to routed netlist | RTL to synthesized netlist and synthesized to routed netlist, both EQUIVALENT | route-5 |
| Coverage | 90% of lines and branches | lines 98.4%, branches 96.7% | route-5 |
| Throughput, store | 128 cycles a page | 128 | bench-2 |
| Throughput, load | 128 cycles a page | 133, open | bench-2 |
| Eight-sector pages | 136 cycles (bound) | 137, open | bench-2 |
| Translation hit | 6 cycles | 6 | bench-2 |
| Power in the workload | none set | 90.1 mW, 61.4 mW of it in the SRAMs (estimate) | route-5 |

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

Every miss stands in signoff/pending with its figure and cause: the load
and eight-sector throughput figures and the four-state check of a netlist
from X. The
records in runs/ give the diagnosis of each. Mutants that survive the bench
are listed in runs/bench_2.rst with the reason each survives.
