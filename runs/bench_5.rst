Bench-5: release 1.1, the AXI4 error-response rules
====================================================

Release 1.1 changes what the slice does after an AXI4 error response, as the
ordering rules of the plan now state. The RTL change is made for an ECO on
the routed layout of release 1.0, so it reuses state where it can. The
interface and the specification describe the new outcomes.

RTL change
----------

- A FREE pushes its sectors only after its STT clear is answered OKAY. After
  an error response to the clear it pushes none and reports BUS_ERROR. The
  load engine reuses the slot's STT error bit for this.
- After an error response to a STORE's STT write, the store engine drops
  the new chain from its pointer list without pushing it and starts no
  chain free of the old one. The STORE reports BUS_ERROR.
- An overwrite whose old chain's link read fails reports BUS_ERROR
  (``chain_free_error``), and the new entry stays written.
- The free stack moves one spill line at a time. A spill write waits in the
  new state SPILL_WAIT for its answer, and the line is counted into the
  spill area only on OKAY, so a failed line is never filled back. A fill
  answered with an error is dropped.
- LOST (0x068) counts the sectors kept off the stack: the walked chain
  minus the pushed sectors at each FREE or chain free, the new and old
  chain of a failed STT write, and eight for each failed spill line.
- INIT ends only once the spill write in flight is answered. An answer that
  arrives after the clear changes nothing, so the free stack needs no
  record of failed lines.
- A STORE that finds the stack empty is refused only when no older FREE
  (from the response table and the oldest tag) and no older STORE in the
  back stage can still return sectors. It no longer waits to become the
  oldest command.

============================ ================================================ ==================
Module                       Registers added                                  Registers removed
============================ ================================================ ==================
``cps_free_stack``           ``lost`` (28), ``line_lost`` (1), ``state``
                             widened from 3 to 4 bits (1)
``cps_load_engine``          ``chain_free_error`` (1), ``walk_lost`` (4)
``cps_store_engine``         ``store_lost`` (5)                                ``oldest_seen`` (1)
``cps_cmd``, ``cps_csr``     none
============================ ================================================ ==================

``supply_wait`` in the store engine keeps its name and now holds the
refusal condition, registered. ``free_open`` of the command front end is
combinational. The 4-bit state of the free stack keeps the codes of its
eight old states.

Tests
-----

No run was added. The five directed tests of bench-4 now run inside the
sign-off runs, and ``make bench-misses`` is gone.

================ ===============================================================
Run              New cases
================ ===============================================================
``errors``       STT write errors on a STORE, a FREE and an overwrite, each with
                 the write applied and not applied in the memory model, LOST and
                 FRESH_NEXT - FREE_LEVEL against the model, later FREEs that
                 return what the entry in memory still names, then STOREs that
                 take the whole stack; the overwrite whose old link read fails
``spill``        a failed spill write and a failed fill read (exactly one line
                 lost); INIT rounds whose held spill write is answered SLVERR,
                 then lines of the new area spilled and filled back with no
                 sector lost
``order``        the supply case: a LOAD held at pgo, an older FREE whose clear
                 waits behind the STORE's burst, the page input held in the
                 middle of that burst; no sector comes back until the clear is
                 answered, then the STORE finishes with the LOAD still held
================ ===============================================================

The memory model can answer an armed write with an error and still apply
it. Its ownership table fails a sector write into a live page's sector and
an STT entry that names another live page's sector. Every counter check
reads LOST.

Two expectations of release 1.0 changed with the rules. The spill run's
INIT rounds expected up to two spill writes to reach the old area after
INIT, and now expect none. The idle check on the SRAMs lets the free stack
finish its line moves first, since each spill write now waits for its
answer.

Results
-------

``make bench`` passed 12 of 12 on the first version of the change. The
final RTL and bench of this record were built with the same Verilator
command, and the twelve runs pass, each timed alone:

============================== =========
Run                            Seconds
============================== =========
test=workload                  0.52
test=random +seed=1            0.96
test=random +seed=2            1.11
test=core_reset                0.15
test=reg_reset                 0.16
test=both_resets +seed=3       0.53
test=reset_min                 1.14
test=errors                    0.24
test=policy                    0.78
test=order                     0.48
test=spill                     1.60
test=format                    0.17
total                          7.84
============================== =========

The workload figures are unchanged: store and load pages 128 cycles, hits
6, eight-sector pages 136.

The same bench on the RTL of release 1.0 fails in each new case: the stack
count after a STORE's failed STT write, a STORE writing into a sector of the
page whose FREE clear failed, FREE_LEVEL 2 before the FREE's clear was
answered (``order``), two spill writes reaching the old area after INIT and
a sector shared by two live pages (``spill``). LOST, which that RTL lacks,
fails as well.

``make unit-benches``: 9 of 10 pass. ``cps_front_tb`` still does not build
in Verilator. The free stack's unit bench answers one spill write and one
fill read in ten with SLVERR and lost 395 lines in its run. The load
engine's expects no FREE push before an OKAY clear, and the store engine's
expects the new supply rule and ``store_lost``.

``signoff run signoff/cps.toml --only lock,design,bench,coverage,mutants``:
SIGNOFF PARTIAL with design, bench, coverage and mutants passing (lock not
applicable).

========================= ======================== ===================
Figure                    Release 1.0 (route-7)    This change
========================= ======================== ===================
line coverage             98.6%                    98.83%
branch coverage           97.0%                    97.50%
mutants, all              96.7%                    96.7% (29 of 30)
mutants, control          95%                      100% (20 of 20)
========================= ======================== ===================

Mutant 9 survives as before: ``core_reset`` stuck at 0 in the link cache's
``result_valid`` (runs/bench_3.rst).

A second draw (``--only mutants --seed 2``) also passes, with 27 of 30 and
18 of 20 caught. None of its survivors lies in the changed logic: 5 (the
link cache's port enable in reset), 8 (``burst_ok`` of the AXI4 master), 29
(the decompressor's shift), 96 (byte 0 of SECTOR_COUNT written without its
strobe) and 102 (``cache_done`` of the store engine on a burst load). The
``errors`` run now writes byte 1 of SECTOR_COUNT alone and expects byte 0
kept, which mutant 96 breaks; that draw was not run again. After that
change the twelve runs took 5.0 seconds together on a quieter machine.

Not done
--------

- Synthesis, layout and the gate-level runs of the change, which go with
  the ECO.
- The message model's update for the new FREE ordering, with a planted
  fault (design review, row 28).
- The clear of the free stack in the cycle in which a spill answer arrives
  is not reached by any run (the uncovered branch at
  ``cps_free_stack.sv`` line 328), nor is a clear during a fill read.

Later change
------------

The ECO's netlist comparison showed that the free stack's fourth state bit
was read by about 3,500 register inputs, through the decodes of every
state and the write request to the AXI4 master. The wait for a spill
answer is now SPILL_LAST with a one-bit flag, ``spill_wait``, in place of
the fourth state bit, so the state keeps its three-bit encoding and the
change stays inside the line state machine. The bench passes 12 of 12
with it. This record's RTL and bench, with that change and those of
bench-6, are the patch eco/release_1_1.patch.
