# Drumlin-CPS

Drumlin-CPS is the compressed page store slice of a CXL memory-expansion
controller. It takes cold 4 KB pages from the tiering engine, compresses
them with a 16-entry dictionary coder, stores them as chains of 512-byte
sectors in the DRAM of one DDR5 channel through a 256-bit AXI4 master, and
returns or frees them on command. It is one flat block, `cps`, on ASAP7
with eight SRAM macros, at 1.000 ns at the SS corner (the 1 GHz grade).
Main builds the grade in two outlines of the same area from one flow:

| Outline | Release | Main's layout | Die | Configuration | Build |
|---|---|---|---|---|---|
| 2:1 | 3.0 | route-33 | 303.75 x 151.74 um | signoff/cps_1ghz_2to1.toml | `make ... OUTLINE=2to1` |
| 4:1 | 2.2 (route-34) | route-34 | 422.55 x 109.08 um | signoff/cps_1ghz.toml | `make ...` (default) |

Release 2.2 is main's 4:1 layout. Release 3.0 is built by `make signoff
OUTLINE=2to1 THREADS=4` at commit `a816efd`, release 2.1 from `e32fc4c` by `make signoff-2.1`, and releases
2.0, 1.1 and 1.0 from their own commits (section Earlier releases).

![routed layout, 2:1](runs/routed_2to1.png)

The picture shows run `route-33`'s routed block without fill, decap and tap
cells or wiring (scripts/layout_picture.py). Above, the standard cells are
coloured by unit, which a logic gate takes from most of the cells it
connects to, and the macros are outlined. Below is the cell density.
runs/routed.png shows route-34's 4:1 block, release 2.2.

## The LOAD report mend at main's head

Main's RTL is release 3.0's with the LOAD's report mended: a LOAD now
responds once every beat of its sector reads has arrived, the dropped
padding beats of its last sector included, so an error on any of them is
its own BUS_ERROR. Before, such an error was lost and set BUS_ERROR on the
fourth LOAD after it. The assertion `buffered_command_busy` now states the
bound that the RTL keeps: a command held for an earlier one on its page
issues in one of the two cycles after that tag is freed. Ports, clocks,
budgets, cycle figures, outlines and pins are those of releases 3.0 and
2.1 (doc/integration.rst, section The LOAD report mend; runs/route_33.rst).

Both outlines were laid out from commit `d9c3d63` and signed off at
`6240c98`, which adds only tests and documents, by `make signoff
SIGNOFF_FLAGS=--record THREADS=4` in clean clones: run `route-33` (2:1)
gives SIGNOFF PASS for signoff/cps_1ghz_2to1.toml and run `route-34` (4:1)
SIGNOFF PASS for signoff/cps_1ghz.toml, each with 28 checks passed, the
goals 8 of 8 and every project check passing. The release bars at
`9f51300`, which adds the runs' figures, pass for the 4:1 layout (29
passed, the record check 19 of 19), so route-34 is release 2.2. For the
2:1 layout they failed on a time-out of sign-off's timing audit, run with
the 4:1 bars beside it, and were not run again, so route-33 is not a
release (runs/route_33.rst). Both configurations now set `patience = 4`,
which gives the audit 80 minutes. Figures
resting on the SRAMs' typical-only Liberty are estimates.

| Target | Specification | 2:1 at main's head (route-33) | Release 2.2, 4:1 (route-34) |
|---|---|---|---|
| Power in the workload, TT | at most 94.0 mW | 83.3 mW, 52.3 mW of it in the SRAMs (estimates 49.4 mW) | 82.9 mW |
| Standard-cell area | at most 15,600 um2, spares included | 15,043.0 um2 (57.7 um2 of spares) | 15,105.0 um2 |
| Core clock, slow corner | 1.000 ns | setup slack +26.1 ps in sign-off (SS, func) | +22.4 ps |
| Hold, SS, TT and FF | 8 ps uncertainty, 7 ps repair margin | +8.1 ps at FF (the worst), +13.8 ps at TT, +22.1 ps at SS | +8.0 ps at FF |
| Die | 46,090 to 46,093 um2 | 303.75 x 151.74 um, 46,091.0 um2, ratio 2.0018 | 422.55 x 109.08 um, 46,091.8 um2 |
| Outline and pins | the outline's own table | own check: die, ratio, rows, every pin and the macro row equal flow/release_3_0_outline.txt | equal release 1.1's table |
| Port budgets | 400 ps north, 500 ps AXI4, 0.90 ns of 2.0 ns AXI4-Lite | sign-off's sdc check passes | same |
| Skew at port registers | sign-off's bound | 18.6 ps | 14.5 ps |
| Clock slew | sign-off's 60 ps at TT; 75 ps on clock paths in both SDCs | 27.8 ps at TT in sign-off; own check: 24,023 clock pins within 75 ps, worst 59.1 ps at SS | 28.0 ps; own check: 23,597 clock pins within 75 ps, worst 53.1 ps at SS |
| Clock tree | gates by their registers, SRAMs ahead | skew 36.5 ps; 900 buffers, 1,546 gates at ICGx1 to ICGx5; SRAM pins 54 to 122 ps ahead at SS | skew 43.1 ps; 872 buffers, 1,361 gates |
| Hold buffers | at their causes | 2,317 at FF: 1,322 port inputs, 968 scan hops, 27 register pairs | 2,065 at FF: 1,252 port inputs, 794 scan hops, 19 register pairs |
| Scan shift | 100 MHz, 8 chains within 10% | 8 chains of 2,379 flops; shift simulation passes on the routed netlist | same |
| Spare cells | every row point within 30 um of a group | 36 groups of 13 cells, worst reach 27.65 um | worst reach 23.88 um |
| Vt mix | SLVT at most 28% | 4.26% of the logic cells | 5.16% |
| Layers | signals on M1 to M7 less the reserved tracks; M8 and M9 for power | set by the flow: signals routed on M2 to M7, every fourth M7 track blocked; supply rails on M1 and M2, straps on M5, M8 and M9 | same |
| Static IR drop | 3% | 2.04% (18 bumps a rail) | 1.84% |
| DRC, manufacturing rules | no class beyond a stock block's; zero | no judged violation, 0 router violations; every count zero | same |
| Port nets | 25 um to the first buffer | none of 1,491 signal ports over 25 um | same |
| Four-state reset, equivalence, gate-level runs | pass | pass; own jobs EQUIVALENT; gatesim 24 of 24 | same |
| Coverage, mutants | 90%; sign-off's bars | lines 99.0%, branches 97.7%; 96.7% of all, 100% of control | same |
| Throughput | 128 / 128 / 6 / 136 cycles | 128 / 128 / 6 / 136 | same |
| Hand-off views | read back | CHECK VIEWS PASS, worst -0.80 ps against 2 ps; the fault case is refused | CHECK VIEWS PASS, worst -0.78 ps |

Release 2.1 (route-21) and release 3.0 (route-32) carry the early LOAD
report. runs/route_33.rst sets route-33 and route-34 beside route-32 and
route-31, the 4:1 layout signed off at main's head before the mend.

## Open items

signoff/pending is empty. Other open points, none a sign-off item:

- Main's 2:1 layout (route-33) carries the LOAD report mend and is
  signed off, but is not a release until its release bars pass (`signoff
  run signoff/cps_1ghz_2to1.toml --release`, alone). Release 3.0 carries
  the early LOAD report.
- The tree builder's tree changes size on small changes of its input:
  670 to 1,113 buffers from route-21 to route-34, 900 on route-33 and 872
  on route-34 (runs/worklist_30.rst, runs/route_33.rst). No setting holds
  it to the small tree.
- Route-34 (4:1) has 1,114 mm of wire against route-31's 962 mm, with 219
  gcell edges over adjusted capacity at global route, all horizontal
  (runs/route_33.rst). It meets every limit; the cause was not studied.
- Hold buffers at input ports (1,322 in the 2:1 layout) come from the
  port register's own clock lag and the OCV derate on both clock paths;
  clocking the port registers earlier would cost the same on setup into
  them (runs/worklist_30.rst). Not changed.
- A read of STATUS.IDLE after ENABLE = 0 can read 1 in the one or two
  cycles after the tag of a command is freed while a command held for it
  on its page is still to be issued, so software waits for the responses
  before it clears the STT, also after a register reset alone
  (runs/procedure_1.rst). The plan's procedure waits on IDLE.
- Mutant survivor 11 of sign-off's mutants check (the link cache's
  `result_valid` reset held off) is the one release 1.0 left. The
  procedure bench's run link_reset fails with it (`make
  check-faults-procedure`), by a check inside the slice; no port changed
  in that run (runs/procedure_1.rst). Sign-off's check runs the locked
  bench only and still counts it.
- The SRAMs have typical timing only and are empty cells in the GDS.
- tb/unit/cps_front_tb.f turns off Verilator 5.046's function splitting,
  which breaks a fork's join in the bench.
- Release 1.0's layout fails the later port-net check on seven
  register-port inputs, and its mutants 9 and 94 survive; release 1.1's
  copied clock gates raised its skew to 87.1 ps (runs/releases.rst).

## Earlier releases

Release 3.0 is run `route-32` (commit `01f815f`, figures at `96f7069`),
the 2:1 outline with release 2.1's RTL; `make signoff OUTLINE=2to1
THREADS=4` at `a816efd` builds it (runs/route_30.rst). Release 2.1 is run
`route-21` (commit `a55c897`'s design, `e32fc4c` with its figures), and
`make signoff-2.1` rebuilt it in run `rebuild-2.1` with a routed DEF equal
to route-21's digest (runs/releases.rst). Both carry the early LOAD report
that main's RTL mends.

Release 2.0 is commit `053c119`, run `route-20`, the 1 GHz grade before
the recovery; `make signoff-2.0` rebuilds it and holds it to SIGNOFF PASS
and route-20's routed DEF, which run `rebuild-2.0` gave again. Release 1.1
is commit `48dc809`, run `route-12`: release 1.0 with an ECO for the
plan's ordering rules on AXI4 error responses. `make signoff-1.1` rebuilds
it and holds it to route-12's verdict and ECO figures. Release 1.0 is
commit `455fa00`, run `route-7`, and `make signoff-1.0` rebuilds its
netlist and routed DEF byte for byte. runs/releases.rst holds each
release's targets, changes and rebuild record, and runs/route_21.rst
release 2.1's.

## Building

```
make synth        # synthesis
make place        # floorplan, scan swap, placement, scan stitch, spare cells
make final        # clock tree, routing, ECO, recovery, fill and GDS
make signoff      # sign-off, then the own checks and reports
make signoff-2.1  # release 2.1 rebuilt from e32fc4c
make signoff-2.0  # release 2.0 rebuilt from 053c119
make signoff-1.1  # release 1.1 rebuilt from 48dc809
make signoff-1.0  # release 1.0 rebuilt from 455fa00
make views        # hand-off views (GDS, DEF, LEF, netlist, Liberty, SPEF, SDC)
make bench        # the twelve testbench runs
make procedure-bench # the interface procedures' runs (tb/procedure)
make unit-benches # the unit benches
make model        # the Murphi models (needs rumur)
make pin-table-2to1 # the 2:1 outline's pin table from a first-pass floorplan
make place-figures # wire length, fill by region and setup by class at placement
make timing-paths # failing endpoints by path class (TIMING_DB)
make picture      # layout picture (PICTURE_DEF, PICTURE)
make power-breakdown # power by group from a sign-off run (POWER_RUN)
make hold-report  # hold buffers by class on the final layout
make port-trace   # the bench's port traces against release 2.0's RTL
make ci           # what CI runs
```

Every layout target takes `OUTLINE=4to1` (the default, build/cps,
signoff/cps_1ghz.toml) or `OUTLINE=2to1` (build/cps_2to1,
signoff/cps_1ghz_2to1.toml).

CI (`.ci/run`, `make ci`) runs the sign-off's function group (lock,
design, bench, mutants, coverage) and the procedure bench with its fault
cases once, then for both outlines side by side the flow through
placement with its constraint, placement, equivalence and gate-enable
checks, `signoff run --early` on the placed DEF, and the own checks'
fault cases. It passed on a clean clone of `6240c98` with an empty HOME
in 2,358 s at `CI_THREADS=4` (7 is the default), with a sign-off running
beside it. The build folder is `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, models/ | the grade's RTL, one module per file; SRAM models |
| tb/ | the locked top-level testbench, memory and reference models; unit benches in tb/unit/ |
| model/ | Murphi models of the command protocol and cache pipeline |
| constraints/ | SDC of both modes and grades |
| flow/ | layout scripts, one a stage, and the pin tables of release 1.1 (4:1) and 3.0 (2:1) |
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
the manufacturing rules, the port nets, outline, die ratio and pins
against the outline's own table, the spare cells' reach, clock gate enables free of input ports, the
throughput figures and the power feed points. `make
check-faults` shows each refusing a bad input, and `make
equivalence-routed` proves the routed netlist equal to the synthesized
one.
