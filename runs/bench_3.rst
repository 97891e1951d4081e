RTL changes after the freeze, and the tests that led to them
=============================================================

Run ``bench-3`` is the top-level bench at commit ``27afde0``, which holds
every RTL change of the closure work. All twelve runs end in BENCH PASS,
in about 4 s of run time together. LANES stays 8: the throughput targets
are stated at 8 lanes, and 4 lanes saved only 5% of the cells. The planned
size is corrected to the synthesized count, about 75,000 instances at the
freeze and 81,238 after these changes.

============================ ======== ======== ===============
Figure                       bench-2  bench-3  Target
============================ ======== ======== ===============
store_page_cycles            128      128      128
load_page_cycles             133      128      128
hit_cycles                   6        6        6
full_page_cycles             137      136      136 (bound)
============================ ======== ======== ===============

Each change below has its reason from a failing test, a review or a report.

Register clock divider
----------------------

The netlist from X failed the four-state reset check: the toggle's phase
was set only in the first cycle of a register reset, which an unknown start
never shows. The register reset now passes a shift register on ``clk``
whose last stage holds the gate open and clears the toggle, and the
register domain's reset is fed from the stretched reset on a timed path.
A reviewer who had no part in the change, given the requirements and the
changed section only, reported nine findings (rows 16 to 24 of the design
review table). Two changed the RTL: the register port's ready and valid
flops now clear at the edge at which ``reg_reset`` rises, since a
handshake on the next edge was lost without a response, and the hold
comes after five stages rather than three, so that the gate opens only
after a whole half-rate period at the reset values. The minimum register
reset is 10 cycles, and the order at power-up and after scan 9 cycles.

The bench checks the register clock's sequence at every ``clk`` edge
through ``reg_clk_phase``, since a bench may not reach inside the design;
the front end's unit bench checks ``clk_reg`` itself against it. Mutants of
the divider (four stages, readies on ``reg_reset``, a late phase flop)
each fail reg_reset, reset_min and both_resets.

Free stack and store engine
---------------------------

A spill write still waiting for the AXI4 master when INIT cleared the stack
went to the line formed from the old spill base. New rounds at the end of
``test=spill`` failed on it with "3 spill writes reached the old spill area
after INIT, the write buffer holds two", and the free stack's unit bench saw
the write offered during a clear. The request is now held low during a
clear.

The store engine read its three page records with a two-bit index, which
synthesis reported as 15 out-of-range reads, and the RTL equivalence job
ended inconclusive after 1,266 s without taking RTL X as free. The reads
now use fixed-index selects, an assertion holds the indices below 3, and
the job is EQUIVALENT in 18 s without that setting.

Load path
---------

The bench-2 trace showed walks reading the same link line again and
again, since chains run through neighbouring sectors. Each walk slot now
keeps the line of its last link read and takes a missed link of its own
chain from it, so the workload needs 80 link reads instead of 161. A
one-entry park lets LOADs and FREEs pass a STORE that waits for the store
engine, and the response tags go from 8 to 16. The AXI4 master holds a
table read while a write to the same line still asks for its grant, which
random seeds 3 and 9 (outside the list) showed on the landed RTL.

================================================= ======= ========= ========
Variant                                           load    full page cells
================================================= ======= ========= ========
frozen RTL, 8 tags                                133     137       75,319
32 tags                                           130     137       \-
32 tags and a park                                130     136       \-
32 tags, park, link reads ahead of sector reads   130     136       \-
8 tags, park, kept line, AXI4 fix                 131     136       77,522
16 tags, park, kept line, AXI4 fix (landed)       128     136       80,315
32 tags, park, kept line, AXI4 fix                128     136       84,597
================================================= ======= ========= ========

The two changes that the issue proposed to shorten a hop, starting the next
lookup from the read data and putting link reads ahead of sector reads,
cut the engine's part of a hop from 9.4 to 4.8 cycles and a link read from
54.4 to 43.5 cycles, but moved no figure, and were not kept. The landed
variant costs 6.6% more cells. Its gain rests on chains that use
neighbouring sectors; with scattered sectors a kept line saves almost
nothing.

Mutants
-------

Mutant 17 (the data SRAM's enable held on) now fails every run: the SRAM
models count their accesses in a package that the bench reads, and the
bench holds the translation cache's reads to two per accepted command and
every SRAM to no access in 64 idle cycles. Mutant 21 (a link line's write
data) fails ``test=format``, which now preloads tables that software kept
with sectors up to 0xFFF_FF00 and returns them to the stack. Mutants 9 and
94 still survive. Each has an RTL assertion that its distinguishing cycle
never occurs, and a unit-bench run that drives the unit into that cycle
and sees the assertion fire; neither is a formal proof.
