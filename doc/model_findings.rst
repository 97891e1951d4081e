Protocol models
===============

The ordering rules of the interface document and the lookup pipeline of the
translation-entry cache are checked by two Murphi models in ``model/``,
explored exhaustively by rumur at the smallest size at which requests
collide. ``make model`` builds and runs both, and fails on any error, on an
unreached cover point, or when a model runs past 300 s. ``make
model-variants`` turns off one rule of the design at a time and requires
each variant to fail with its own message, so that every counterexample
below can be reproduced. Neither target is part of CI.

======================= =========== ============= ======== =====================
Model                   States      Rules fired   Time     Result
======================= =========== ============= ======== =====================
``cps_messages``        5,698,122   14,300,914    140 s    no error, all covers
``cps_tec_pipeline``    4,052,560   8,638,040     70 s     no error, all covers
======================= =========== ============= ======== =====================

The times are those the verifiers report, compiled with ``cc -O2 -mcx16``
and run on two threads, and they vary by about 10 s between runs. The
message model's time includes its liveness proof, which takes about half
of it.

Message model
-------------

``cps_messages.m`` holds two pages, three sectors, a sector limit of two and
two commands in flight. It contains the command front end with its page
conflict check and in-order response table, the store engine's front and
back stages, the load engine's walks and sector reader, a translation cache
of one set and one way shared by both pages, a link cache of one line, the
free stack with its fresh-sector counter, the STT, link and sector regions,
and an AXI4 slave. Writes with one ID complete in issue order and writes
with different IDs in any order. Reads return in any order. A B response or
read data that its receiver does not expect in its present state is an
error.

A STORE takes one sector at a time and writes it, with the link of the
previous sector written through the link cache. A page that needs three
sectors is refused with TOO_LARGE after its first two. A STORE over a stored
page returns the old chain after its new entry is acknowledged and filled.
A LOAD or FREE that misses reads its STT entry, walks the chain through the
link cache or DRAM, and a LOAD then reads each sector and compares its
contents with the last STORE of the page. The host issues any command
whenever a tag is free and the page conflict check lets it pass, and the
line of the link cache can be taken by a page outside the model at any
time.

The model checks the following in every state:

- A sector is on the free stack or beyond the fresh-sector counter exactly
  when no command and no stored page holds it.
- No data or link write reaches a sector that a stored page or another
  command holds.
- For every stored page with no command in flight, the STT entry, its links
  and its sectors hold what the last successful STORE wrote, and an absent
  page has no valid entry.
- A valid translation cache line equals the STT entry of its page, and a
  valid link cache line equals the link table for a sector in use.
- Commands on one page finish in command order. Responses leave in
  command order by the construction of the response table, as in the RTL.
- A STORE ends with NO_SECTOR only if, after every earlier command in
  command order, fewer sectors are free than it needs.
- From every state a state with no command in flight can be reached, and
  no state is without a successor.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Several points are not fixed by the specification and were decided as
follows. The RTL must keep to them, or the model must be changed with it.

- The store engine attributes each B response on WID_STORE to the oldest
  page that still waits for one, because the response carries no more than
  the ID. A table write's response goes to the slot that issued it.
- A page that needs more sectors than the limit ends with TOO_LARGE, even
  when the supply ran out before the limit was reached.
- A LOAD that finds no valid entry still fills the translation cache with
  that entry, so the cache can hold a page as absent. LOOKUP_FREE
  invalidates the way on a hit.
- A LOAD reports done only after the translation cache has taken its fill.
- A walk returns a sector to the free stack only after the link cache has
  taken the fill of that sector's link. The interface's ordering rule for a
  sector and its link covers AXI4 transactions only, and the fill is not
  one.
- The back stage serves pages in command order, and a refused page returns
  its sectors only after all of its writes are acknowledged.
- A STORE that finds the supply empty waits until it is the oldest command,
  and only then tries again.

Abstractions
~~~~~~~~~~~~

The command register's wait on a page conflict is folded into the issue,
because it only delays the commands behind it. When a sector is returned,
its contents and its link are forgotten, and its link cache line is
invalidated, so any read of a free sector is reported as a read of a value
never written. Both pages share one STT line and all three sectors share one
link line, and a table read waits while any write to its line is
outstanding.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Page data and its compression are reduced to a sector count and one of two
values per STORE. The model leaves out the page ports and their beats,
LANES, the response fields other than status and count, BUS_ERROR, RANGE
and INVALID, the free stack's SRAM, spill area and push backpressure (three
sectors never leave the top), more than two commands in flight (the
response table holds sixteen and the load engine four walks), the cache's
ways and ranks, the lookup and fill latencies, the two-cycle link cache
lookup, sector reads that overlap the walk, and INIT, READY, ENABLE and both
resets.

Lookup pipeline model
---------------------

``cps_tec_pipeline.m`` is a cycle model of the translation cache with the
tag and data lines of two sets of four ways. Five pages share set 0, so that
a fill can find every way valid, and set 1 holds one page. Each cycle may
start one of LOOKUP_STORE, LOOKUP_LOAD, LOOKUP_FREE, FILL_STORE, FILL_LOAD
or NOP on any page, with one of two entry values for a fill, as far as the
start rules of the specification allow. An operation reads the line in
*t*, compares in *t* + 1 with the bypass from the operation two cycles ahead
on a set match, selects the way and updates the ranks in *t* + 2, and writes
both SRAMs in *t* + 3. POLICY has its reset value.

Beside the pipeline the model keeps the same cache with every operation
applied whole, in start order, and it checks that each operation sees the
line of that sequential cache, writes its line and returns its result, and
that the ranks of every line stay a permutation. The pipeline updates ranks
by the step rule of the specification and the sequential cache by taking
the way out of a recency list and putting it back at its new rank. At the
start state every move of every way to every rank, from every permutation,
is checked to give the same ranks under both rules.

Decisions taken in the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every operation other than NOP writes both SRAMs in *t* + 3, hit or
  miss.
- A NOP takes a start slot but reads and writes nothing, and it is never
  the source of the bypass.
- An insertion into an invalid way moves that way from its own rank, as the
  specification says.
- In the variant that lets an operation start in a write cycle, the SRAM
  is taken to return the line as it was before the write.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out the priority of the fill ports over lookups (any
operation may start), the result path to the engines, the sweep (which is
the start state), other POLICY values in operation sequences, and more than
one page in set 1. The tag and entry of an invalid way are not kept, and
set 1 stores no entry values.

Counterexamples
---------------

Each variant below fails as stated, and the bench run named beside it must
repeat the case on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Variant
     - Counterexample
     - Bench run
   * - push_before_ack
     - A STORE of three sectors writes two and is refused. It returns both
       sectors and ends at once, so the B responses of its writes arrive
       with no page waiting for them. A second counterexample, found with
       rumur's --max-errors, has a STORE behind it take the returned
       sectors while the refused page's writes to them are outstanding.
     - test=errors
   * - no_supply_wait
     - Page 0 is stored in two sectors and page 1 in the third. FREE page 0
       is followed by a STORE of page 1, which finds the supply empty while
       the FREE walks and ends with NO_SECTOR although two sectors are
       being returned. The shortest trace has a refused STORE as the
       earlier command.
     - test=order
   * - link_fill_after_push
     - A FREE of page 0 (sectors 0 and 1) misses the link cache, reads link
       0 from DRAM and returns both sectors before its link cache fill is
       taken. A STORE makes sector 0 the head of a new chain to sector 2
       and writes that link through the cache, and the FREE's fill then
       puts the link to sector 1 back. A LOAD of the new page would follow
       it into another page's sector.
     - test=order
   * - load_fill_after_done
     - A LOAD of an absent page reports done before its fill is taken. A
       STORE of the same page commits and fills, and the LOAD's late fill
       then marks the page absent in the cache while the STT holds it.
     - test=order
   * - no_conflict_check
     - A STORE and a FREE of one page run together, and the FREE finishes
       first.
     - test=order
   * - pipeline_no_bypass
     - A LOOKUP_STORE two cycles after a FILL_STORE of the same page reads
       the line before the fill's write and misses.
     - cps_tec_pipeline, test=order
   * - pipeline_back_to_back
     - A LOOKUP_STORE in the cycle after a FILL_LOAD of the same page
       misses and writes the old line back, erasing the fill.
     - cps_tec_pipeline, test=order
   * - pipeline_start_on_write
     - Of three operations on one set started in cycles 0, 2 and 5, the
       third reads in the cycle of the second one's write, which no bypass
       covers.
     - cps_tec_pipeline, test=order
   * - pipeline_no_rank_pull
     - A way that moves toward LRU without pulling the ways it passes
       leaves two ways at one rank.
     - test=policy

The bench runs of the pipeline cases issue commands to pages of one cache
set at every gap from one to four cycles, with the fill ports busy.

Rules the models show to be needed
----------------------------------

A refused STORE must return its sectors only after every one of its writes
is acknowledged (push_before_ack). With one write ID for every sector and
link write, AXI4 keeps the refused page's writes ahead of a later page's
writes to the same sector, and the harm is that the refused page's late B
responses are taken for the next page's, which can then commit before its
own writes land. If the sector writes of successive pages used different
IDs, the stale write could also land after the new one. The committed model
passes with two alternating write IDs as well (11,447,652 states, 275 s),
so the rule does not depend on the ID assignment.

A STORE that finds the supply empty must wait until every earlier command
has responded (no_supply_wait). With that rule the model finds no
NO_SECTOR that the commands before it in command order do not explain.

The table-read wait of the AXI4 master is not needed for STT and link
entries. With it turned off the message model still passes (5,782,346
states), because the page conflict check and the rule that a command
responds only after its table writes are acknowledged already order every
read of an entry after the writes to it. The rule stays for the spill
area, which the model does not contain.
