Throughput before freeze, and the surviving mutants
===================================================

Run ``bench-2`` is the top-level bench on the frozen RTL (commit
``68e2e39``) with the tests of commit ``670b6cf``. All twelve runs end in
BENCH PASS.

============================ ======== ======== ===============
Figure                       bench-1  bench-2  Target
============================ ======== ======== ===============
store_page_cycles            128      128      128
load_page_cycles             134      133      128
hit_cycles                   6        6        6
full_page_cycles             140      137      136 (bound)
============================ ======== ======== ===============

Where the cycles go
-------------------

Every cycle of the workload's measured window (pages 5 to 59 at the page
output, 7,212 cycles for 54 pages) was traced with a bind module outside
the RTL. 6,912 cycles carried a beat and 300 did not; 259 of those found the
staging buffer empty and 41 waited on the decompressor. All 300 fall on six
LOADs whose chain walk ended after their output had started (page 57, for
example, finished its walk 415 cycles after issue and was due at 253).

The read port is not the limit (57% idle), nor are the walk slots (all four
busy for only 405 cycles). A link read took 52 cycles from address to data
on average, and the engine 11 more to the next link address, so a cold
six-sector walk takes about 365 cycles. A LOAD, however, is issued only 130
to 250 cycles before its turn: in 6,295 of the 7,212 cycles the command head
was held by a full response table, whose tags STOREs keep for about 3.4
pages each. Sixteen tags took the figure to 131, after which the head
waited for store room instead. A LOAD cannot pass a STORE that waits, so
the remaining fix is in the command front end, and is listed.

In the eight-sector case the limit is the store side's W port (128 data,
7 link and 1 STT beats a page), which lost 3 cycles at every page handoff
and 1 to 2 between sectors. The loads hit both caches there and follow the
stores, since each LOAD sits behind a STORE in command order.

Changes
-------

- The staging buffer passes a word that finds it empty straight to its
  output registers, which saves 3 cycles from a LOAD's issue to its first
  output beat (54 to 51).
- The store engine hands a page to its back stage while the zero beats of
  its last burst still go out, and pops the next sector as soon as a word
  for it is staged. W was busy in 1,933 of 1,999 cycles afterwards.
- A link-cache fill waits one cycle when a lookup starts in the same cycle,
  which takes a hop from 11 to 10 cycles. No figure moved on this alone.

The change adds 718 cells at synthesis (75,319 against 74,601), and the
trial of the whole flow on it (``route-3``) met setup by +56.6 ps after the
ECO.

Mutants
-------

The sign-off's mutants check on the tests of ``670b6cf`` passed with 27 of
30 mutants caught (90%) and 19 of 20 in control logic. Two new checks at the
end of ``test=order`` catch mutant 25 (a FREE in walk slot 1 filled the
cache like a LOAD) and mutant 108 (the supply wait of a STORE set whenever
the stack is empty). Four survive:

- 21, one write-data bit of a table line, shows only with sector numbers
  of 131,072 and up. The optional run ``+test=far_sectors`` (16,384 pages of
  eight sectors, about 44 s) fails with it, and is too long for the list.
- 9, the reset of the link cache's result valid, changes a single cycle
  inside a reset, and only with a core reset one cycle long, which the
  interface forbids (four cycles at least).
- 17, the cache data SRAM's enable held on, adds reads whose data nothing
  uses; write enable is unchanged.
- 94, the store engine's oldest-command turn taken from the registered
  copy, differs only in a cycle that cannot occur: the tag stays the oldest
  until the STORE has left the front stage. A monitor saw no such cycle in
  any run.

The last three arguments are reasoning and monitors over the bench's runs,
not proofs.

After freeze
------------

A third attempt at the load figure, on the frozen RTL of ``route-5``, put a
one-entry park in the command front end for a STORE that waits for store
room, so that the LOADs and FREEs behind it reach the cache, with sixteen
response tags. All twelve runs passed, with assertions on, and the figures
were store 128, load 130, hit 6 and eight-sector pages 136. Parks of two
and four entries gave 130 and 136, because the sixteen tags then run out.
The change was not landed: it still misses 128, adds about 675 flops, was
not synthesized, and needs one check of the front end's unit bench (tags
reach the cache in allocation order) to be weakened to an order within
STOREs and within LOADs and FREEs. Thirty-two tags with a park are the next
candidate, and were not tried.
