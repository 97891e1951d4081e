Protocol models
===============

The ordering rules of the interface document, with the release 1.1 rules
for AXI4 error responses from the architecture's ordering rules, and the
lookup pipeline of the translation-entry cache are checked by two Murphi
models in ``model/``, explored exhaustively by rumur at the smallest size at
which requests collide. ``make model`` builds and runs both, and fails on
any error, on an unreached cover point, or when a model runs past 300 s. It
also builds the variant free_push_before_clear and requires it to fail with
its message. ``make model-variants`` turns off one rule of the design at a
time and requires each variant to fail with its own message, so that every
counterexample below can be reproduced. Neither target is part of CI.

======================= =========== ============= ======== =====================
Model                   States      Rules fired   Time     Result
======================= =========== ============= ======== =====================
``cps_messages``        7,533,759   23,448,081    109 s    no error, all covers
``cps_tec_pipeline``    4,052,560   8,638,040     35 s     no error, all covers
======================= =========== ============= ======== =====================

The times are those the verifiers report, compiled with ``cc -O2 -mcx16``
and run on four threads (``THREADS``, default 4). ``make model`` from a
clean build folder took 2 min 47 s of wall time on this machine, compiling
and the variant included. An earlier run of the same models took 3 min 54 s
(153 s and 42 s), so the times depend on the other load of the machine.

Message model
-------------

``cps_messages.m`` holds two pages, three sectors, a sector limit of two and
three commands in flight. It contains the command front end with its page
conflict check and in-order response table, the store engine's front and
back stages, the load engine's walks and sector reader, a translation cache
of one set and one way shared by both pages, a link cache of one line, the
free stack with its top registers, one spill line, the record of failed
lines and the fresh-sector counter, the STT, link, sector and spill regions,
INIT, the page input port and an AXI4 slave. Write data leaves in AW
order, so a single-beat write (an STT write, a link write or a spill write)
waits behind a sector burst that has started and still waits for its page
input. B responses of one ID arrive in issue order and those of different
IDs in any order. An STT write or a spill write can be answered with an
error that either reached DRAM or did not, and a fill read can be answered
with an error. A B response or read data that its receiver does not expect
in its present state is an error.

A STORE takes one sector at a time, starts the sector's burst and writes
the link of the previous sector through the link cache. The host supplies
each STORE's page in command order, and can hold a page back for any time.
A STORE over a stored page writes its new entry, fills the translation
cache on an OKAY and then returns the old chain. A LOAD or FREE that misses
reads its STT entry and walks the chain through the link cache or DRAM. A
FREE writes its clear at once and returns its sectors only after the clear
is answered OKAY, and a LOAD reads its sectors and compares them with the
last STORE of the page. The free stack spills its bottom entry to the spill
line when its top registers are full, and fills the line back when they are
empty, after the line's B response. INIT can start whenever no command is in
flight and no spill write or fill read is outstanding. It clears the STT,
both caches, the stack, the spill line, the record of failed lines and the
lost count.

The model checks the following in every state:

- No sector named by the STT entry of a stored page is on the free stack,
  in a spill line or beyond the fresh-sector counter, and no sector is named
  by the entries of both pages.
- No sector is twice on the top registers and the spill line together.
- A sector is on the free stack, in a live spill line or beyond the
  fresh-sector counter exactly when no command, page or loss holds it.
- Sectors held by a command or a stored page, plus those in the top
  registers and live spill lines, plus those beyond the fresh-sector
  counter, plus the lost count, equal the total, and the lost count equals
  the sectors the model holds as lost. This is the model's accounting.
- No data or link write reaches a sector that a stored page or another
  command holds.
- For every stored page with no command in flight, the STT entry, its links
  and its sectors hold what the last STORE that wrote the entry left, and an
  absent page has no valid entry.
- A valid translation cache line equals the STT entry of its page, and a
  valid link cache line equals the link table for a sector in use.
- Commands on one page finish in command order. Responses leave in command
  order by the construction of the response table, as in the RTL.
- A STORE ends with NO_SECTOR only if, after every earlier command in
  command order, fewer sectors are free than it needs, counting lost sectors
  as used.
- No state is without a successor. The host can issue until the table is
  full, and the free stack cannot spill and fill without a STORE, so a
  command that can never respond leads to such a state. The page input rule
  is enabled whenever a burst waits for it, which stands for the host's
  duty to supply page data without waiting on any response.

Decisions taken in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Several points are not fixed by the specification and were decided as
follows. The RTL must keep to them, or the model must be changed with it.

- After an error response to an STT write, the entry in DRAM names either
  the old chain or the new one, and the slice cannot tell which. It pushes
  neither. The model keeps the chain that the entry names with the page and
  counts the other one as lost, because a later FREE that finds the entry
  returns that chain. A count of both chains, as the architecture words the
  rule, would then count one chain twice, so a count that the slice keeps
  of both chains is only an upper bound.
- A STORE whose STT write fails invalidates the page's translation cache
  line, since the entry in DRAM is unknown.
- A FREE whose clear fails stops its walk, and a link read that returns
  afterwards is dropped.
- A STORE that finds the supply empty waits while an older command will
  still return sectors: a FREE that has not yet read its STT entry, a FREE
  waiting on its clear, an overwrite from its back stage to the end of its
  old chain, and a refused STORE that has still to return its sectors. It
  is refused only when none does and the stack, the spill line and the
  fresh-sector counter are empty. A waiting STORE takes a returned sector,
  or one that a later command returned.
- The record of a failed spill line is cleared when the fill skips that
  line, and otherwise only by INIT. A failed fill counts its pointer as
  lost at once.
- INIT waits for a fill read in flight as it does for a spill write, so
  that neither is answered in the new epoch.
- The store engine attributes each B response on the sector write ID to the
  oldest page that still waits for one, because the response carries no
  more than the ID. A table write's response goes to the slot that issued
  it.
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

Abstractions and cuts
~~~~~~~~~~~~~~~~~~~~~

The model was cut to run within the time allowed, and each cut below loses
some coverage:

- Every STORE writes one value, so the data check compares the sector's
  index in its chain and the chain's owner, not the page contents. Stale
  data of an earlier STORE of the same page in a sector of its chain is
  therefore not detected.
- Pages have at most two sectors and the limit is two, so TOO_LARGE is not
  modelled. The refused STOREs of the model end with NO_SECTOR.
- One error response is allowed between two INITs. Two failures in one
  epoch, such as a spill error after an STT write error, are not explored.
- Pages outside the model take the link cache's line only at the issue of
  a LOAD or FREE, not in the middle of a walk.
- A page arrives on the page input port only once a burst of its STORE
  waits for it. A page that arrives earlier changes only when the burst can
  start, which the model covers with a page that arrives at once.
- A LOAD reads all its sectors in one step.
- The top registers hold all three sectors and spill only when full, to one
  spill line of one pointer.
- INIT is one step, taken with no command in flight and no spill write or
  fill read outstanding, so the commands and spills that the slice holds
  back while INIT waits are not modelled.
- The liveness proof that every command in flight can respond took more
  than 200 s beyond the exploration and is not run. The check for states
  without a successor stands in for it, as argued above, and a cycle that
  never reaches an idle state is not detected.

The response table shifts at every response, so that a command's slot is
its age, and the pages form a scalarset. States that differ only by a
rotation of the tags or by a renaming of the pages are thus stored once,
which loses nothing. The command register's wait on a page conflict is
folded into the issue,
because it only delays the commands behind it. When a sector is returned,
its contents and its link are forgotten, and its link cache line is
invalidated, so any read of a free sector is reported as a read of a value
never written. Both pages share one STT line and all three sectors share one
link line, and a table read waits while any write to its line is
outstanding.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Page data and its compression are reduced to a sector count per STORE, and
a page's beats to one arrival. The model leaves out the page output port
and a LOAD held at it, LANES, the response fields other than status and
count, the ERROR register and its sticky bits, the counters and
FREE_LEVEL, RANGE, INVALID and TOO_LARGE, SLVERR against DECERR, error
responses to sector and link writes and to STT, link and sector reads (so
the rule for an overwriting STORE whose old chain cannot be read is not
checked), the free stack's SRAM, push backpressure and spill lines of more
than one pointer or more than one line, the STORE park and the command
input buffer, the cache's ways and ranks, the lookup and fill latencies,
the two-cycle link cache lookup, sector reads that overlap the walk, INIT's
configuration copies and cache sweeps, READY and ENABLE, and both resets.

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

Each variant below fails with the message that ``model/Makefile`` expects,
and the bench run named beside it must repeat the case on the RTL. On four
threads rumur can report another trace of the same kind from one run to
the next, and the table describes one of them. The first rows are the rules of release 1.1.
The testbench holds the cases of the first four rows today as the directed
tests miss_free_clear, miss_spill_error, miss_fill_error and
miss_init_spill, which ``make bench-misses`` runs as listed misses outside
the sign-off list, and they are to move into the runs named here.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Variant
     - Counterexample
     - Bench run
   * - free_push_before_clear
     - Page 1 is stored in one sector. A FREE of page 1 hits the
       translation cache, writes its clear and pushes the sector at once.
       The clear is answered SLVERR without reaching DRAM, so the FREE ends
       with BUS_ERROR while the STT entry still names the sector that is
       now on the free stack.
     - test=errors
   * - error_returns_chain
     - A STORE of page 1 writes two sectors, and its STT write is answered
       SLVERR after reaching DRAM. Under the release 1.0 rule the STORE
       returns both sectors, while the entry in DRAM names them.
     - test=errors
   * - fill_failed_line
     - Page 1 is stored in two sectors, and a refused STORE returns the
       third. A FREE of page 1 returns both, the full top registers spill
       one sector, and the spill write is answered SLVERR without reaching
       DRAM. A STORE takes the two sectors left, and the stack fills the
       failed line back with a pointer that was never written.
     - test=spill
   * - init_before_spill_answer
     - Every sector is freed and the top registers spill one. INIT runs
       while the spill write is outstanding, and the write is then
       answered SLVERR. The line is recorded as failed and a sector counted
       lost in the new epoch, while the fresh-sector counter still hands
       that sector out.
     - test=spill
   * - supply_wait_found_only
     - Page 0 is stored in one sector, and an overwrite of it in two
       sectors fails its STT write without reaching DRAM, so those two are
       lost. A FREE of page 0 misses the translation cache and reads its
       entry, and a STORE of page 1 behind it finds the supply empty. With
       the rule as the architecture words it, no FREE holds sectors behind
       a clear yet, so the STORE ends with NO_SECTOR, and the FREE then
       returns the sector.
     - test=order
   * - push_before_ack
     - A STORE of two sectors finds one and is refused. It returns the
       sector and ends at once, and a STORE behind it takes the sector while
       the refused page's write to it is outstanding. The trace in which
       the refused page's late B responses arrive with no page waiting is
       longer.
     - test=errors
   * - no_supply_wait
     - Page 1 is stored in two sectors. A STORE of page 0 that needs two
       sectors takes the third and is refused. An overwrite of page 1 that
       needs one sector then finds the supply empty and is refused at once,
       although the refused STORE ahead of it is about to return its
       sector.
     - test=order
   * - link_fill_after_push
     - A FREE of page 1 (two sectors) misses the link cache, reads the link
       from DRAM and returns the head sector before its link cache fill is
       taken. A STORE takes the sector for a new chain and writes its link
       through the cache, and the FREE's fill then puts the old link back.
     - test=order
   * - load_fill_after_done
     - A LOAD of an absent page reports done before its fill is taken. A
       STORE of the same page writes its entry, which is answered SLVERR
       after reaching DRAM, so the STORE fills nothing, and the LOAD's late
       fill then marks the page absent in the cache while the STT holds
       it.
     - test=order
   * - no_conflict_check
     - Two FREEs of one page run together, and the second finishes first.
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

Two counterexamples came up while the model was written, before any rule
was turned off. In the first, a FREE's clear was answered SLVERR after
reaching DRAM while a link read of its walk was outstanding, and the link
that returned led into a sector already counted as lost. The walk now
stops and drops that read (a decision above), which the bench's errors run
must repeat with a clear error during a walk that misses the link cache.
The second is the one that supply_wait_found_only keeps, and it is found
with the rule as the architecture words it.

Rules the models show to be needed
----------------------------------

A FREE, or the overwrite of a page, must push its sectors only after its
STT write is answered OKAY (free_push_before_clear), and after an error to
any STT write neither chain may be pushed (error_returns_chain), because
either chain can still be named by the entry in DRAM.

A failed spill line must never be filled back (fill_failed_line), and INIT
must wait for every spill write in flight before it empties the stack, the
record of failed lines and the lost count (init_before_spill_answer).

A STORE that finds the supply empty must wait while any older command will
still return sectors, a FREE that has not yet found its entry included
(supply_wait_found_only). With that rule the model finds no NO_SECTOR that
the commands before it in command order do not explain, and no state
without a successor, although the STORE no longer waits to become the
oldest command.

A refused STORE must return its sectors only after every one of its writes
is acknowledged (push_before_ack). With one write ID for every sector and
link write, AXI4 keeps the refused page's writes ahead of a later page's
writes to the same sector, and the harm is that the refused page's late B
responses are taken for the next page's, which can then commit before its
own writes land.

With the table-read wait of the AXI4 master turned off, the release 1.0
message model still passed (5,782,346 states), because the page conflict
check and the rule that a command responds only after its table writes are
answered already order every read of an entry after the writes to it. That
run was not repeated on the present model. The rule stays for the spill
area, where the fill's read waits for its line's B response.
