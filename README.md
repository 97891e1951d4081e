# Drumlin-CPS

Drumlin-CPS is the compressed page store slice of a CXL memory-expansion
controller. It takes cold 4 KB pages from the tiering engine, compresses
them with a 16-entry dictionary coder, stores them as chains of 512-byte
sectors in the DRAM of one DDR5 channel through a 256-bit AXI4 master, and
returns or frees them on command. It is one flat block, `cps`, on ASAP7 at
850 MHz (1.176 ns) at the SS corner, with eight SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed block of run `route-1` (see runs/), with the
straps above M4 hidden: the macro row on the south edge in data-flow order,
the standard cells above and between the macros.

The block is **not signed off**. It has been taken through the clock tree,
routing and an ECO stage to a merged GDS; the open items are listed in
signoff/pending.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.176 ns | setup WNS +53.2 ps, TNS 0 after routing and ECO (laypnr's timer); +54.7 ps in the sign-off slack check of an earlier routed database | route-1 |
| Hold, SS and FF | 8 ps uncertainty | +29.2 ps at SS, +15.6 ps at FF after the ECO | route-1 |
| Placed slack (issue target -59 ps or better) | within 5% of 1.176 ns | +81.0 ps with scan flops, clock gates, 5% OCV and 35 ps | place-1 |
| Register clock | 2.352 ns, divided, synchronous | generated on the gate, timed with clk | route-1 |
| Scan shift | 100 MHz, 8 chains within 10% | 8 chains of 2,159 to 2,160 flops; shift simulation passes on the placed netlist | place-1 |
| Cells | about 50,000 (ceiling 100,000) | 75,600 at 8 lanes (69,920 at 4) | synth-first |
| Starting utilization | 52% | 52.00% (core 418.18 x 104.76 um) | place-1 |
| Outline | 4:1 | 3.99:1 | place-1 |
| Vt mix | SLVT at most 28% | 3.0% after placement | place-1 |
| Layers | signals M1 to M7, power M8 and M9 | held by the placed-design check | place-1 |
| Router DRC | none | 0 after detailed routing | route-1 |
| Throughput, store | 128 cycles a page | 128 | bench-1 |
| Throughput, load | 128 cycles a page | 134, open | bench-1 |
| Eight-sector pages | about 136 cycles | 140, open | bench-1 |
| Translation hit | 6 cycles | 6 | bench-1 |
| Static IR drop | 3% | see the sign-off record | route-1 |
| Manufacturing rules | zero violations | padding and blocked tracks zero after placement; the routed count is in the sign-off record | route-1 |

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

## Open items

Every miss stands in signoff/pending with its figure and cause. A whole
sign-off run has been started on the routed database of route-1 but had not
finished when this was written; RTL freeze has not been declared. Mutants
that survive the bench are listed in runs/bench_1.rst.
