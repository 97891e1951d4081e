# Drumlin-CPS

Drumlin-CPS is the compressed page store slice of a CXL memory-expansion
controller. It takes cold 4 KB pages from the tiering engine, compresses
them with a 16-entry dictionary coder, stores them as chains of 512-byte
sectors in the DRAM of one DDR5 channel through a 256-bit AXI4 master, and
returns or frees them on command. It is one flat block, `cps`, on ASAP7
with eight SRAM macros. Main holds release 2.1, the power and area
recovery of the 1 GHz grade (1.000 ns at the SS corner), signed off as
configuration `cps_1ghz`. Releases 2.0, 1.1 and 1.0 are built from their
own commits.

![routed layout](runs/routed.png)

The picture shows run `route-21`'s routed block without fill, decap and
tap cells or wiring (scripts/layout_picture.py). Above, the standard cells
are coloured by unit, which a logic gate takes from most of the cells it
connects to, and the macros are outlined. Below is the cell density.

## Release 2.1

The block is **signed off at release 2.1**: run `route-21` (commit
`a55c897`, `make signoff SIGNOFF_FLAGS=--record` in a clean clone,
runs/route_21.rst) gives SIGNOFF PASS for signoff/cps_1ghz.toml, 28
checks passed with both goals of the release met, and every project check
passing. The release bars (`signoff run signoff/cps_1ghz.toml --release`
in the same clone at `e32fc4c`, which added the run's figures) give
SIGNOFF PASS, 29 passed, the record check 19 of 19. Figures resting on the SRAMs'
typical-only Liberty are estimates.

| Target | Specification | Release 2.1 (route-21) | Release 2.0 (route-20) |
|---|---|---|---|
| Power in the workload, TT | at most 94.0 mW | 88.7 mW, 52.4 mW of it in the SRAMs (estimates 49.4 mW) | 107.0 mW |
| Standard-cell area | at most 15,600 um2, spares included | 15,533.6 um2 (57.7 um2 of spares) | 15,947.4 um2 |
| Core clock, slow corner | 1.000 ns | setup slack +27.1 ps in sign-off (SS, func) | +51.7 ps |
| Hold, SS, TT and FF | 8 ps uncertainty, 7 ps repair margin | +7.7 ps at FF (the worst), +12.8 ps at TT, +22.6 ps at SS | +10.1 ps at FF |
| Register clock | 2.000 ns, divided, synchronous | generated on the gate, timed with clk | same |
| Port budgets | 400 ps north, 500 ps AXI4, 0.90 ns of 2.0 ns AXI4-Lite | sign-off's sdc check passes; no input port reaches a clock gate's enable | same |
| Skew at port registers | sign-off's bound | 12.4 ps | 12.8 ps |
| Clock slew | sign-off's 60 ps at TT; 75 ps on clock paths in both SDCs | 26.1 ps at TT in sign-off; own check: 24,061 clock pins within 75 ps, worst 58.5 ps at SS | 28.2 ps; 67.8 ps |
| Clock tree | gates by their registers, SRAMs ahead | skew 31.7 ps; 1,353 clock gates a median 0.8 um from their registers; SRAM pins 55 to 89 ps ahead at SS | skew 41.7 ps |
| Hold buffers | at their causes | 2,434 at FF: 1,282 port inputs, 1,092 scan hops, 60 register pairs, none at SRAM inputs | 7,899 |
| Scan shift | 100 MHz, 8 chains within 10% | 8 chains of 2,378 to 2,379 flops; shift simulation passes on the routed netlist | same |
| Spare cells | every row point within 30 um of a group | 36 groups of 13 cells, worst reach 23.85 um | none |
| Cells | ceiling 100,000 | 82,517 at synthesis | 82,298 |
| Starting utilization | recorded, not set | 54.56% of release 1.x's core | 54.52% |
| Outline and pins | release 1.1's | own check: die, rows, every pin and the macro row equal release 1.1's | same |
| Vt mix | SLVT at most 28% | 3.69% of the logic cells | 4.24% |
| DRC | no class beyond a stock block's | no judged violation; 0 router violations | same |
| Static IR drop | 3% | 1.85% | 2.84% |
| Manufacturing rules | zero | every count zero on the routed DEF | same |
| Port nets | 25 um to the first buffer | none of 1,491 signal ports over 25 um | same |
| Four-state reset | no control output unknown | RTL and routed netlist from X and three random starts pass | same |
| Equivalence | RTL to routed netlist | sign-off's equiv and rtl pass; own jobs EQUIVALENT | same |
| Gate-level runs | sign-off's gatesim | 24 of 24 | same |
| Coverage | 90% of lines and branches | lines 99.0%, branches 97.7% | same |
| Mutants | sign-off's bars | 96.7% of all, 100% of control | same |
| Throughput, store / load | 128 cycles a page | 128 / 128 | same |
| Eight-sector pages, hit | 136 and 6 cycles | 136, 6 | same |
| Hand-off views | read back | CHECK VIEWS PASS, worst -0.74 ps against 2 ps; the fault case is refused | -0.77 ps |

Release 2.1 changes no port, clock, budget, outline, pin or cycle figure
of release 2.0, and the chip takes it in place of release 2.0. The power
comes down mostly at the SRAM clocks, which now pass a clock gate in each
wrapper (21.5 mW to 1.8 mW), and the area at the hold buffers and by
downsizing after the routed ECO (doc/spec.rst, section Power and area).
Release 2.0's targets table and records are in runs/releases.rst.

### RTL freeze of release 2.1

The RTL and synthesis script of release 2.1 are frozen at commit
`a55c897`. Each change has its reason in a report:

| Change | Reason |
|---|---|
| SRAM clock gates in the wrappers, enabled from registers of the owning units | runs/worklist_21.rst: 21.5 mW of route-20's 107.0 mW at the SRAM clock pins, with the macros accessed in 0% to 15.4% of the workload's cycles |
| `tec_req_pending` leaves out a LOAD or FREE that waits on a page in flight | the cache gates' open share in the workload (8.9% against 4.6% of accesses) |
| clock gates on the output buffers, R data and response registers, enabled from registers | runs/worklist_21.rst (2.3 mW in those registers) and release 2.0's open point that the payload registers loaded every cycle while empty |
| command registers kept on hold multiplexers (synthesis exceptions) | design review row 51: six gates that synthesis inferred took `cmd_valid` on their enable |

## Open items

signoff/pending is empty. Other open points, none a sign-off item:

- The clock tree of release 2.1 has 1,113 buffers against release 2.0's
  690, and they draw 2.4 mW more; the cause was not found.
- Setup repair after the tree upsizes about 930 clock gates to ICGx8DC,
  whose clock pins load the leaves; barring those sizes freed 113 um2 on a
  trial layout but cost 13 ps of setup, and was not taken.
- The hold report does not measure which cause sets each remaining class
  of hold buffers (1,282 at input ports).
- Mutant survivor 11 of route-21's mutants check (the link cache's
  `result_valid` reset held off) is the one release 1.0 left. The
  procedure bench's run link_reset fails with it (`make
  check-faults-procedure`), by a check inside the slice; no port changed
  in that run (runs/procedure_1.rst). Sign-off's check runs the locked
  bench only and still counts it.
- A read of STATUS.IDLE after ENABLE = 0 can read 1 in the cycle in which
  a command held for an earlier one on its page is issued, so software
  waits for the responses before it clears the STT (runs/procedure_1.rst).
- The SRAMs have typical timing only and are empty cells in the GDS.
- tb/unit/cps_front_tb.f turns off Verilator 5.046's function splitting,
  which breaks a fork's join in the bench.
- Release 1.0's layout fails the later port-net check on seven
  register-port inputs, and its mutants 9 and 94 survive; release 1.1's
  copied clock gates raised its skew to 87.1 ps (runs/releases.rst).

## Earlier releases

Release 2.0 is commit `053c119`, run `route-20`, the 1 GHz grade before
the recovery; `make signoff-2.0` rebuilds it and holds it to SIGNOFF PASS
and route-20's routed DEF, which run `rebuild-2.0` gave again. Release 1.1
is commit `48dc809`, run `route-12`: release 1.0 with an ECO for the
plan's ordering rules on AXI4 error responses. `make signoff-1.1` rebuilds
it and holds it to route-12's verdict and ECO figures. Release 1.0 is
commit `455fa00`, run `route-7`, and `make signoff-1.0` rebuilds its
netlist and routed DEF byte for byte. runs/releases.rst holds each
release's targets, changes and rebuild record.

## Building

```
make synth        # synthesis
make place        # floorplan, scan swap, placement, scan stitch, spare cells
make final        # clock tree, routing, ECO, recovery, fill and GDS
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
make power-breakdown # power by group from a sign-off run (POWER_RUN)
make hold-report  # hold buffers by class on the final layout
make port-trace   # the bench's port traces against release 2.0's RTL
make ci           # what CI runs
```

CI (`.ci/run`, `make ci`) runs the sign-off's function group (lock,
design, bench, mutants, coverage), the flow through placement with its
constraint, placement, equivalence and gate-enable checks, `signoff run --early` on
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
1.1, the spare cells' reach, clock gate enables free of input ports, the
throughput figures and the power feed points. `make
check-faults` shows each refusing a bad input, and `make
equivalence-routed` proves the routed netlist equal to the synthesized
one.
