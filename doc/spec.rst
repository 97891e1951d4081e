Drumlin-CPS specification
=========================

Drumlin-CPS is the compressed page store slice of a CXL memory-expansion
controller. It stores cold 4 KB pages in compressed form in the DRAM of one
DDR5 channel, between the tiering engine to the north and the channel's
memory controller to the south. The slice is one flat block, ``cps``, on
ASAP7 at 850 MHz (1.176 ns) at the SS corner, 0.63 V and 100 C, and release
2.0 is a grade of it at 1 GHz (section Speed grade of 1 GHz). What is seen
at its ports and registers is given in the interface document, which this
specification does not repeat.

Operation
---------

A STORE's page streams through the compressor and the code packer into the
store staging buffer. The store engine takes a free sector for every 512
bytes of code, writes the sector as a 16-beat burst, links it to the
previous one and finally writes the page's STT entry. A LOAD looks the page
up in the translation-entry cache, or reads its STT entry, walks the chain
of links, reads the sectors into the load staging buffer and decompresses
them onto the page output port. A FREE walks the chain and returns every
sector to the free-sector stack. Each command gets one response, in command
order.

Units
-----

================= =================== =========================================
Unit              Module              SRAM
================= =================== =========================================
clock and reset   cps_clock_reset
registers         cps_csr
command front end cps_cmd
translation cache cps_tec             256x128 tags, 256x256 entries
link cache        cps_link_cache      256x64
free-sector stack cps_free_stack      256x32
compressor        cps_compressor
code packer       cps_code_packer
store engine      cps_store_engine    2 x 64x256 (staging)
load engine       cps_load_engine     2 x 64x256 (staging)
decompressor      cps_decompressor
AXI4 master       cps_axi_master
================= =================== =========================================

SRAMs are used only through the wrappers ``cps_sram_64x256``,
``cps_sram_256x128``, ``cps_sram_256x256``, ``cps_sram_256x64`` and
``cps_sram_256x32``. Each has ports ``clk``, ``clock_enable``, ``ce``,
``we``, ``addr``, ``wdata`` and ``rdata``, and clocks its macro through a
clock gate (section SRAM clock gates). A read (``ce`` high, ``we`` low) gives the word on
``rdata`` after the next clock edge, and ``rdata`` is used only in that
cycle. A write replaces the whole word. The clock gate wrapper
``cps_clock_gate`` and the synchronizer wrapper ``cps_sync`` hold the only
kit cells and synchronizer flip-flops of the RTL.

Every flip-flop has a synchronous, active-high reset or none. The core
domain's reset is ``core_reset`` and the register domain's ``reg_reset``,
both from ``cps_clock_reset``.

Internal handshakes follow the valid/ready rule of the ports. A
``*_ready`` output may depend on its ``*_valid`` input only where this
section says so.

Clock and reset
~~~~~~~~~~~~~~~

``clk_reg`` is the output of the clock gate ``u_reg_gate`` on ``clk``. The
gate's enable is a toggle flip-flop, so ``clk_reg`` rises on every other
rising edge of ``clk`` and the register domain is timed at two core
periods. ``reg_clk_phase`` is a flip-flop whose input is the next value of
the enable, so it equals the enable in every cycle, reset sequence
included. It is high in exactly the core cycles that end on a rising edge
of ``clk_reg``. The gate's test enable is ``scan_mode``, which holds the
gate open through scan shift and capture, and capture runs at the tester's
clock. The core reset is ``core_rst_n`` through a two-stage synchronizer on
``clk``, and ``sweep_start`` is a one-cycle pulse in the first cycle after
``core_reset`` falls.

The register reset is synchronized on ``clk`` (``divider_reset``) and then
passes a five-stage shift register on ``clk``. While its last stage, the
hold, is high, the gate's enable is forced high and the toggle is cleared.
The OR of ``divider_reset`` and the five stages is the stretched reset. A
flip-flop on ``clk_reg`` keeps it for one more half-rate edge, and the OR
of the two, ``reg_port_reset``, is the synchronous reset of the register
port's ready and valid flip-flops and the input of ``reg_reset``, a
flip-flop on ``clk_reg`` that resets the rest of the register domain. The
port's handshake outputs therefore clear at the edge at which ``reg_reset``
rises, one ``clk_reg`` edge before the first edge that loads reset values,
and no transfer completes on an edge that loads them. Because ``clk_reg``
is gated from ``clk``, the stretched reset reaches these flip-flops on an
ordinary path timed at one core period, without a synchronizer.

A register reset runs as in the table below. Edges are rising edges of
``clk``, counted from 1 at the first edge after the pin changes. A change
that misses the synchronizer's setup time is seen one edge later, which
moves every later row by one edge.

============================================ ===============================
Event                                        Edge
============================================ ===============================
``divider_reset`` rises                      2 after the fall
``reg_reset`` rises, port outputs clear      3 or 4 after the fall, the
                                             first ``clk_reg`` edge after
                                             edge 2
register domain loads its reset values       5 or 6 after the fall
reset values loaded again, inputs constant   7 or 8 after the fall
gate held open, ``clk_reg`` on every edge    8 after the fall to 7 after
                                             the rise
``clk_reg`` on every other edge again        9, 11, 13 and so on after the
                                             rise
port outputs may rise, ``reg_reset`` falls   11 after the rise
first register-domain edge out of reset      13 after the rise
============================================ ===============================

While the gate is held open, the register domain's paths get one core
period instead of two. The domain's registers with a reset load their
reset value on every edge, and those without one (the held write address,
data and strobes and the read address) load only on a handshake, which the
cleared ready outputs prevent. The gate therefore opens only after the
domain has spent a whole half-rate period at its reset values: they are
loaded on one half-rate edge and loaded again on the next with every input
of the domain's registers constant, and only then does a core-rate period
start. Let edge d be the edge at which ``divider_reset`` rises, so that the
hold rises at d + n with n stages, and the first edge that the gate adds is
the first edge after d + n that is not a half-rate edge.

- Where ``clk_reg`` rises at d + 1, the port clears at d + 1, the reset
  values are loaded at d + 3 and again at d + 5, so the first added edge
  must be d + 6 or later, which needs n = 4.
- Where ``clk_reg`` rises at d, the stretched reset is still low before
  that edge. The port clears at d + 2, the values are loaded at d + 4 and
  d + 6, so the first added edge must be d + 7 or later, which needs
  n = 5.

A fall seen late gives d = 3 in place of 2 and leaves both cases as they
are, so five stages cover both phases and a late fall. On release the last
core-rate edge is 7 after the rise, and ``clk_reg`` next rises at edge 9,
two core periods later, with ``reg_reset`` still high. ``reg_reset`` is
launched at edge 11 and first used at edge 13, so every path of the domain
keeps its two core periods across the release.

From an unknown start (power-up and the end of a scan test) the toggle's
value is unknown, so ``clk_reg`` is unknown until the hold rises at d + 5.
``clk_reg`` is then known from edge d + 6, the port outputs are known low
from that edge and the register domain holds its reset values from
d + 7. In this case the register reset's fan-out gets one core period at
d + 6, which it meets in the timing of the layout. On silicon the start is
one of the two phases above, and the stages that still hold their
power-up values can open the gate early for a few cycles before any state
of the domain is valid.

The register port must be in reset when ``reg_rst_n`` rises, so that a
master reset by the same pin finds it quiet when its own reset ends. From
an unknown start the port's ready and valid outputs are low from edge
d + 6, and its response codes, which are reset by ``reg_reset``, hold their
reset values from d + 7. That is edge 10 after a fall seen late, so the
minimum register reset is 10 cycles of ``clk``. A longer reset keeps the
gate open longer.

The core loads its configuration copy from ``cfg_regs`` on every edge while
``core_reset`` is high, as well as at INIT. ``core_reset`` falls at the
second edge after ``core_rst_n`` rises, or the third if the rise is seen
late, and that edge is the last load. At power-up and after a scan test the
register domain holds its reset values from edge 10 after a late fall of
``reg_rst_n``, so the last load must be at edge 11 or later, and
``core_rst_n`` must rise at least 9 cycles of ``clk`` after ``reg_rst_n``
falls. A late rise of ``core_rst_n`` only moves the last load later. The
core's copy then holds the reset values and no state is left unknown.

Both minimums and this order count from the later of the pin's fall and
the first functional ``clk`` edge, which is the first edge of ``clk`` at
power-up and the first edge with ``scan_mode`` low after a scan test. The
synchronizers and the shift register lie on the scan chains, so they hold
scan data until that edge, whatever the pins did during the test.

When the two resets overlap at other times, no order is required. The
core's copy holds either the old configuration or the reset values,
depending on the phase of ``clk_reg`` and on when the pins change. Both
outcomes are safe because a core reset clears READY, and the INIT that
must follow reloads the copy from the registers before any command is
accepted. A core reset alone needs only its own minimum of 4 cycles, and
it does not change the phase of ``clk_reg``.

A write that the register domain has received in full before the edge at
which ``reg_reset`` rises takes effect on that edge, including its
one-cycle effects on the core (an ERROR clear or an INIT request), until
the reset values replace it. Any other transfer in flight is lost, and no
response is returned from that edge on, so the register port's master must
be reset with ``reg_rst_n``. ``reg_reset`` also reaches the command unit,
on a path timed like any other from ``clk_reg`` to ``clk``. An INIT that is
running while it is high is marked spoiled, finishes its sweep, and sets
neither READY nor ``init_ack``. Because the reset clears CTRL.INIT, the
INIT does not start again.

A write to CTRL.INIT during a core reset alone is held in ``init_req``, and
the INIT starts once the sweep after the reset has ended. A write to ERROR
during a core reset has no effect, since the core reset holds the bits
clear. In both cases the register domain is not in reset and completes the
transfer normally.

After a scan test the phase of ``clk_reg`` and the register domain are
unknown until a register reset, with the core reset ordered as at
power-up.

Command front end
~~~~~~~~~~~~~~~~~

``cps_cmd`` holds the command skid buffer, whose output register is the
command register, a 16-entry response table indexed by a 4-bit tag, the
store park, the in-flight page table, the INIT sequence, the core's copy of
the configuration, the counters and the sticky error bits.

A command in the command register is decoded in that cycle. An unknown
opcode or a reserved bit gives INVALID, and a page at or above PAGE_COUNT
gives RANGE. A LOAD or FREE with an error takes a tag and is marked done at
once. A LOAD or FREE without an error is issued to the translation cache
when its tag is free, the load engine's ``room`` is high, the cache's
``lookup_ready`` is high, the park is not sending and no command in flight
has the same page. A STORE, with or without an error, is issued into the
store park, a one-entry register, when its tag is free, the park is empty
and, unless it has an error, no command in flight has the same page. The
issue takes the tag and enters the page in the in-flight table.
Nothing is issued from the command register during a sweep or while INIT
is requested and not yet acknowledged (``init_req`` high and ``init_ack``
low), so the commands accepted in that time wait for the new
configuration. A STORE already parked is still sent.

The parked STORE is sent to the cache whenever the store engine's ``room``
is high and no sweep runs, ahead of the command register. LOADs and FREEs
can thus pass one STORE that waits for the store engine, which starts a
cold page's chain walk earlier. STOREs reach the cache in tag order, and so
do LOADs and FREEs, while a LOAD or FREE can reach it before the one parked
STORE with an older tag. Responses still leave in tag order. The lookup
request carries the tag, opcode, page and status, and an item with an error
passes through the cache as a no-operation. The cache's result goes to both
engines, and each takes the items of its opcodes: STORE to the store
engine, LOAD and FREE to the load engine.

An engine's done report marks its tag done with status, count and length
and clears the page from the in-flight table. The oldest tag leaves as a
response once it is done, and the rsp output register is a two-entry
buffer. ``oldest_tag`` and ``oldest_valid`` name the oldest tag in flight,
and ``free_open`` has a bit for each tag that holds a FREE not yet done.

``cmd_ready`` is high when ENABLE, READY, no sweep and a free place in the
skid buffer are all true, and it comes from a flip-flop.

ENABLE and the valid of the B response to the write that clears it load
at the same ``clk_reg`` edge, R0. ``cmd_ready`` was loaded at R0 from the
old ENABLE, so the last command can be taken at R0 + 1, and ``cmd_ready``
is low from then on. A command in the input buffer is issued in the cycle
after it arrives unless its tag is busy, the park is full, a command in
flight has its page, the load engine's ``room`` or the cache's
``lookup_ready`` is low, the park is sending, or INIT or a sweep holds
issue. Each stall but the last needs a tag in use, or for
``lookup_ready`` one freed at the edge before (below), so from R0 + 2 a
command in the input buffer either has been issued or waits behind a tag
in use, and IDLE (``~|busy``) reads 0, but for the cycles below. The
port's master sees the B response at R0 + 2 at the earliest, so a read
that it issues after that response has its address taken at R0 + 4 or
later and samples STATUS in the cycle before R0 + 6 or later.

Two cycles are not covered. A tag and its page leave the response table at
the same edge, so a command that waits for an earlier command on its page
is issued in one of the two cycles after that command's tag is freed. It
waits in the first only while the translation cache is not ready, as when
the cache still writes the fill of the STORE that has just retired, ahead
of a LOAD or FREE of its page. If no other tag is in use, IDLE can read 1
in the one or two cycles after that command's tag is freed, while the
waiting command is still in the command register, and a read of STATUS
that samples one of them reads IDLE = 1 before that command has responded.
Run idle_wait of ``make procedure-bench`` reads STATUS with its address
taken at R0 and at every ``clk_reg`` edge after it, in seven kinds of
trial, and finds such a cycle three times (a LOAD or a STORE waiting for a
STORE of its page, address at R0 + 230 or R0 + 232). For that reason the
interface has software wait for the responses of the accepted commands
rather than for IDLE before it clears the STT. The assertion
``buffered_command_busy`` holds the argument in simulation: from two core
cycles after ENABLE falls, while a command is in the input buffer, a tag
is in use, or the command is issued in that cycle, or a tag was in use in
the cycle before and the translation cache is not ready, unless INIT is
requested or a sweep runs. Without either of the last two terms it fails
on the cycles above. It is checked in the bench's twelve runs and in the
procedure bench, and is not a proof.

INIT starts when ``init_req`` is high and no command is in flight. It
clears READY, loads the configuration copy from ``cfg_regs``, drives
``stack_clear`` for one cycle, sweeps for 256 cycles, sets READY and raises
``init_ack``, which stays high until ``init_req`` falls. A sweep ends only
in a 256th cycle in which the free stack's ``spill_busy`` is low, so INIT
waits for the answer to a spill write that the AXI4 master has taken. The sweep after a
core reset uses the same 256-cycle counter without INIT. READY is also
cleared while ``reg_reset`` is high.

Translation-entry cache
~~~~~~~~~~~~~~~~~~~~~~~

A set is indexed by page[7:0] and tagged by page[31:8]. The tag line holds
four ways, way *w* in bits 32w+26:32w: tag in bits 23:0, valid in bit 24 and
rank in bits 26:25, rank 0 being most recently used. The data line holds way
*w*'s STT entry in bits 64w+63:64w. The sweep writes every set with all ways
invalid and ranks 0, 1, 2 and 3 for ways 0 to 3.

An operation that starts in cycle *t* reads both SRAMs in *t*, compares and
registers the hit way and both lines in *t* + 1, selects the way, updates
the ranks and registers the result and the new lines in *t* + 2, and writes
both SRAMs in *t* + 3. No operation starts in a cycle that follows the start
of another or that holds a write, so operations start at most every other
cycle. An operation whose set equals that of the operation two cycles ahead
takes that operation's new lines, which are then being written, in place of
the SRAM's output. The result leaves in *t* + 3 from registers. A translation
hit thus reaches the load engine's request register in the cycle after, and
the AXI4 read address register one cycle later, six cycles after the
command's handshake.

Operations, with the fill ports taking priority over lookups. The store
engine's fill port carries ``store_fill_drop``, which turns its fill into a
DROP_STORE:

================== ============================================================
Operation          Effect
================== ============================================================
LOOKUP_STORE       hit: the way moves to the STORE hit rank; the old entry is
                   returned
LOOKUP_LOAD        hit: the way moves to the LOAD hit rank; the entry is
                   returned
LOOKUP_FREE        hit: the way is invalidated and moves to rank 3; the entry
                   is returned
FILL_STORE         hit: the entry is replaced and the rank kept; miss: the
                   entry is inserted at the STORE fill rank
FILL_LOAD          hit: the entry is replaced and the rank kept; miss: the
                   entry is inserted at the LOAD fill rank
DROP_STORE         hit: the way is invalidated and moves to rank 3, as for
                   LOOKUP_FREE; miss: nothing. No result leaves
NOP                nothing; the item passes with the same latency
================== ============================================================

An insertion takes the lowest-numbered invalid way, or the way at rank 3 when
all are valid. A way that moves from rank *j* to rank *k* pushes the ways at
ranks *k* to *j* - 1 one step toward LRU when *k* < *j*, and pulls those at
ranks *j* + 1 to *k* one step toward MRU when *k* > *j*, so the ranks stay a
permutation of 0 to 3. An assertion checks this on every written line. Note
that an insertion into an invalid way moves that way from its own rank, which
need not be 3.

Link cache
~~~~~~~~~~

The link cache is direct-mapped on sector[7:0]. A line holds the next sector
in bits 27:0, the tag sector[27:8] in bits 47:28 and a valid bit in bit 48.
A lookup reads the SRAM in the cycle of its handshake and gives its result
two cycles later, with the slot number of the requesting walk. Fills (after
a link read from DRAM) and write-through writes (from the store engine)
write the line in the cycle of their handshake. Writes take priority over
fills, and fills over lookups. The sweep clears every line.

Free-sector stack
~~~~~~~~~~~~~~~~~

The stack keeps sixteen top entries in flip-flops, up to 256 in the 256x32
SRAM and the rest in the spill area in DRAM. It refills the top from the
SRAM when four or fewer entries are left and spills the top to the SRAM
when more than twelve are held. The SRAM spills eight pointers in one beat
to DRAM when it holds more than 224 and is filled by one beat from DRAM
when it holds fewer than 32 and the spill area is not empty. Spill writes
and fill reads are table lines, so the AXI4 master orders a fill after the
spill of the same line.

``pop_valid`` is high when a pointer can be taken from the top or, with
``pop_empty`` high, when the top, the SRAM and the spill area are empty, no
fill is outstanding and the fresh-sector counter has reached SECTOR_COUNT.
When the top is empty and the others hold nothing, a pop takes the
fresh-sector counter's value and counts it up. Two push ports, one for the
walks and one for the store engine, write to the top; the walk port has
priority, and a push waits (``*_push_ready`` low) while the top is full.
``level`` counts every pointer held on chip and in the spill area.
``clear`` and the core reset empty every level and reset the counter.

The line state machine moves one line at a time. After a spill write's
handshake it goes back to SPILL_LAST with ``spill_wait`` set and waits
there for the B response, and counts the line
into the spill area only on OKAY. On an error the line is not counted, so
it is never filled back and the next spill overwrites it. A fill whose R
response is an error goes back to IDLE without writing the SRAM. In both
cases ``line_lost`` takes eight pointers off ``level`` and adds them to
``lost`` in the next cycle. ``lost`` also adds ``walk_lost`` from the load
engine and ``store_lost`` from the store engine, and is cleared with
``level``. It is 28 bits wide and wraps. A fill lowers the spill area's
line count when it starts, so a failed fill leaves it lowered, and its
line is gone from the area. ``spill_busy`` is high in SPILL_WRITE and
while ``spill_wait`` is set. The wait uses SPILL_LAST, whose outputs are
all idle, rather than a state of its own, so that the state keeps its
three-bit encoding and the requests to the AXI4 master keep their
decodes. The change to the layout then stays inside the line state
machine.

``clear`` drops a spill write that the AXI4 master has not yet taken. Its
pointers are discarded with the rest of the stack, and INIT may have moved
the spill area, in which case the old area can already hold other data. A
spill write that the master has taken is issued to the line it was formed
for, and the state machine stays in SPILL_LAST with ``spill_wait`` and
``drop_fill`` set until
its response, which then changes nothing. A fill read already requested
waits for its handshake, and its data is dropped in the same way. Neither
answer sets ``line_lost``, even when it is an error, so nothing of the old
epoch counts in the new ``lost``. The spill write's ``aw_valid`` is low in
the cycle of ``clear``, so a handshake cannot fall in that cycle, and the
write is either taken before the clear or dropped.

Compressor
~~~~~~~~~~

The pgi skid buffer is the input register. With LANES of 8 the compressor
takes one beat a cycle. With LANES of 4 it takes a beat every two cycles,
classifying words 0 to 3 and then 4 to 7 against the dictionary as it stood
before the group, and shifts the whole group into the dictionary after the
second half. The dictionary loop (compare, class, push count, shift) closes
in one cycle. The comparators are split into bits 31:8 and bits 7:0, and the
push count is a one-hot prefix. A group leaves as ``group_bits`` (the code
vector in bits 15:0 and the payloads above it, unused bits zero) with its
length in bits. ``group_last`` marks beat 127, counted by the compressor.
``framing_event`` pulses for a beat whose ``pgi_last`` disagrees with the
count.

Code packer
~~~~~~~~~~~

The packer appends groups to a bit accumulator of 528 bits and emits a
256-bit word whenever 256 bits are held, at most one word a cycle, holding
``group_ready`` low when the next group would not fit. After the last group
of a page it emits the remaining bits padded with zeros as the page's last
word, with ``page_length`` in bytes, and starts the next page at bit 0.

Store engine
~~~~~~~~~~~~

The store staging buffer is a 128-word FIFO (``cps_stage_fifo``) made of
two 64x256 SRAMs, even words in one and odd words in the other, with small
register buffers on both sides so that a write and a read that meet on one
SRAM are both served at full rate. A word that finds the buffer empty goes
straight to the output registers, which saves the three cycles of the SRAM
write and read.

The engine has a front stage and a back stage. The front takes the oldest
STORE item and the matching page's words from the staging buffer. For an
item without an error that missed the cache it reads the page's STT line
(ID RID_STORE_STT) to find the old entry. For each sector of code (16 words,
or the rest of the page) it pops a sector, issues its 16-beat write on ID
WID_STORE (the data from the staging buffer, zero beats after the page's
last word) and, from the second sector on, writes the previous sector's link
on ID WID_STORE and through the link cache. When a page needs more sectors
than the limit, or the stack is empty (see the ordering rules), the front
stops writing and drains the page's remaining words. It then hands the page
to the back stage, which holds up to two pages, and takes the next item.
The handoff comes once the page's last word has been sent, while the zero
beats of its last burst still go out, so that the next page's first write
address overlaps them. The front pops the next sector as soon as a word for
it is in the staging buffer.

The back stage waits for the B responses of the page's writes on
WID_STORE, which come in order because they share an ID. For a page with
all responses OKAY it writes the STT entry (ID WID_STORE_STT), waits for
its response, fills the translation cache, frees the old chain through the
load engine when the page was stored before, and reports done. For a
refused page it pushes back every sector it took, after all their writes
have been acknowledged, and reports done. A SLVERR or DECERR response to a
sector write or to the STT read gives BUS_ERROR: the STT is not written and
the sectors are pushed back. An error response to the STT write gives
BUS_ERROR too, but the page's pointers are dropped from the pointer list
without a push, its taken count is zeroed, and no chain free follows. The
fill request then leaves with ``fill_drop`` high, which invalidates the
page's translation cache line, because the entry in DRAM may be either
one, and the STORE reports done. ``store_lost`` carries the new chain's
count plus the old entry's count as a walk would take it, a count of 0
being taken as 1 and one above 8 as 8.
When the chain free reports ``chain_free_error`` with ``chain_free_done``,
the STORE reports BUS_ERROR.

The front's empty-supply rule: a pop that finds the stack empty ends the
page with NO_SECTOR only while ``supply_wait`` is low. ``supply_wait`` is a
register that is high in the cycle after the front takes an item and
while ``free_open`` names a tag older than the item's (counted from
``oldest_tag``) or an older page is still in the back stage. Until then
the front keeps trying, and takes sectors as they are pushed.

Load engine
~~~~~~~~~~~

The load engine keeps four walk slots. A slot takes a LOAD or FREE item, or
a chain free from the store engine, and holds the page's entry and a list
of up to eight sector pointers. A missed item first reads its STT line (ID
RID_WALK_STT + slot). A LOAD then fills the translation cache, and an entry
that is not valid ends the item with ABSENT. A read answered with an error
fills neither cache: the translation cache fill needs a valid entry and an
OKAY response, and the link cache fill an OKAY response. The walk reads the link of the
last pointer in the list, through the link cache and on a miss from DRAM
(ID RID_WALK_LINK + slot, then a link cache fill), with one link read
outstanding per slot, until the list holds the entry's count.

A slot keeps the 32-byte line of its last link read, which holds the links
of eight neighbouring sectors. When the cache misses a link that lies in
that line, the walk takes it from the line and fills the cache with it, as
after a read. Chains often run through neighbouring sectors, because the
fresh-sector counter hands them out in order and the stack returns a freed
chain's sectors together, so a walk then reads DRAM once for several links.
Only links of the walk's own chain are taken from the line. They were all
written before the page's STT entry and do not change during the walk,
whereas the line's other links can. The line is dropped when the slot is
taken and after a link read with an error. Every link still goes through a
cache lookup, so the link counters count the same lookups as before.

The sector reader serves the LOAD slots in command order. For each pointer
it reserves 16 words in the load staging buffer and then issues the
sector's 16-beat read (ID RID_SECTOR). A translation hit with an empty
sector reader goes from the cache's result straight into the request
register, so that the first read address leaves six cycles after the
command. Sector data goes into the staging buffer, and the buffer feeds the
decompressor with the page's code words, the last one (by the entry's
length) marked. The zero beats that pad a page's last sector are dropped as
they arrive. At most four sector reads are outstanding, because read data
returns in order and link reads would otherwise wait behind long bursts. A LOAD is
reported done when the decompressor signals the end of its page and every
beat of its sector reads has arrived, the dropped padding beats included,
and not before the translation cache has taken its fill. An R response of
SLVERR or DECERR to any beat of its reads gives BUS_ERROR. A LOAD whose STT read fails returns a zero page
with count and length zero. After a failed link read a LOAD repeats its
last good sector for the rest of the page, and a FREE returns only the
sectors it has found, so the rest of that chain is lost to the free stack.

A walk returns a sector to the free stack only after the link cache has
taken that sector's fill, so that a late fill cannot overwrite the link of
a new chain. A FREE writes the STT entry as zero (ID WID_FREE_STT) and,
once that write is answered OKAY, pushes each sector after its link has
been read, and the last one once the walk ends. An error response to the
clear sets the slot's STT error, and the FREE reports BUS_ERROR without a
push. It reports done when all pushes are taken, or none will be, and the
STT write is answered. A chain free pushes in the same way and pulses
``chain_free_done``, with ``chain_free_error`` set after a failed link
read. At the completion of a FREE or chain free with a valid entry,
``walk_lost`` carries the sectors of the walked chain that were not
pushed.

Decompressor
~~~~~~~~~~~~

The decompressor holds a three-word window (768 bits) with one word
prefetched, and a bit offset from 0 to 527. In each cycle the group loop
selects the code vector at the offset, adds up the eight payload lengths by
a lookup per pair of codes and forms the next offset. The word decoder
reads the dictionary as it stood before the group and shifts the group's
raw and partial words in after it, as the compressor does. It produces
exactly 128 beats a page. When a page's supplied words run out before 128
groups, it reads zeros, and when 128 groups end before the page's last word,
it drops the rest. ``page_done`` pulses in the cycle after the handshake
of the page's last beat, since ``pgo_ready`` reaches only the output
buffer. The pgo output register is a two-entry buffer.

AXI4 master
~~~~~~~~~~~

The master takes read requests from the load engine, the store engine and
the free stack, and write requests from the store engine, the load engine
and the free stack, in round-robin order on each channel. A write request
of length 0 carries its beat; the store engine's burst writes take their
beats from ``ws_*``. Write data follows the order of the write addresses.
Each AXI4 channel has a two-entry buffer next to its pins, and R and B are
registered once; RREADY and BREADY are high outside reset. Read data and
write responses are passed to every requester, each taking its own IDs.

A read request marked ``table`` waits while a table write (STT, link or
spill line) to the same 32-byte line is outstanding, meaning issued and
not yet acknowledged, and while a table write to that line is requested. A
write granted in the read's cycle is otherwise not yet in the table of
outstanding writes, and its address can reach the pins first. Up to eight
table writes can be outstanding.
``slverr_event`` and ``decerr_event`` pulse for each such response on R
or B.

Registers
~~~~~~~~~

``cps_csr`` is an AXI4-Lite slave on ``clk_reg`` with one outstanding read
and one outstanding write. It holds ENABLE, INIT and the configuration
fields, reads the counters and status from the core domain, and gives a
one-cycle ``error_clear`` pulse for every ERROR bit written with 1. INIT
reads 1 from the write that sets it until ``init_ack`` is seen. LOST is
read from the free stack's ``lost`` in the same way as FREE_LEVEL from its
``level``.

Protocol models
---------------

The ordering rules above were checked before the RTL in two Murphi models,
a message model of the commands, tables, caches and free stack, and a cycle
model of the translation cache's pipeline. What they cover, what they leave
out and what they decided is in the document on the protocol models.

Clocking
--------

============== ================================ ============== =========
Clock          Source                           func           shift
============== ================================ ============== =========
clk            port clk                         1.176 ns       10 ns
clk_reg        clock gate u_clock_reset/        2.352 ns       10 ns
               u_reg_gate                       (edges 1 2 5)
============== ================================ ============== =========

The register clock is a pulse-swallowed copy of ``clk`` on the same tree,
so paths between the two are timed as synchronous at one core period. The
table gives release 1.x's periods, and the 1 GHz grade's are in the
section Speed grade of 1 GHz.

Clock tree and margins
~~~~~~~~~~~~~~~~~~~~~~

One tree from the port ``clk`` serves both clocks. Each clock gate drives a
subtree of its own, which the tree builder balances against the ungated
registers. The leaves aim at 40 ps at the register clock pins at the slow
corner, and no two cells of the tree lie more than 60 um apart, so that a
gate whose registers are spread over the slice still meets the slew limit.

The clock gates keep to the plain sizes, ICGx1 to ICGx5. The tree builder
sizes each gate for the registers behind it, and with the DC sizes it gave
1,185 of route-21's 1,361 gates a 5.75 fF clock pin in place of 2.13 fF,
on nets that switch in every cycle, where no enable needed the size. With
those sizes barred the clock network's estimate at TT fell from 15.8 mW to
8.9 mW (run work-3a, runs/worklist_30.rst).

The SRAM clock pins are not balanced with the registers. Each SRAM's clock
gate drives a clock buffer of its own (BUFx12f), and both stand beside the
macro's clock pin, outside its halo, since the gate alone would give the
25 fF pin an edge of about 270 ps at the slow corner. The gate's clock pin
hangs on the tree net whose arrival leads the registers' median by
``SRAM_CLOCK_LEAD`` (80 ps) plus the gate's and the buffer's delays, so
that the SRAM clock pin leads the registers by about 80 ps at the slow
corner. The tree's nets arrive in steps of about one buffer's delay, so
the leads spread by about 15 ps either way. The SRAM views require 50 ps
of hold at every input, which the early clock covers: at a lead of 30 ps
the SRAM inputs took 3,077 of route-20's 7,899 hold buffers, and their
worst setup at SS kept 104.6 ps. The gate itself fires about 150 ps ahead
of the registers, and its enable, formed from registers, is timed against
that edge. Every other clock pin hangs on a leaf of the tree.

Scan chain neighbours are stitched under the same clock gate where they
can be. The flops are grouped by the gate that clocks them and by a tile of
20 um, and each chain takes whole groups in turn. A neighbour on another
branch of the tree sees that branch's skew and on-chip variation, and costs
hold buffers on its scan input.

=========================== ======= ==========================================
Margin                      Value   Origin
=========================== ======= ==========================================
clock pin slew, slow corner 75 ps   60 ps at the typical corner x 1.28
hold repair margin          7 ps    1 ps timer difference + 6 ps at the top
setup uncertainty           35 ps   architecture
hold uncertainty            8 ps    architecture
=========================== ======= ==========================================

Sign-off limits the clock pin slew to 60 ps at the typical corner. The
constraints of both modes carry the limit as ``set_max_transition
-clock_path``, which every corner is judged against. Its value scales 60 ps
by the smallest slow-to-typical ratio of the output transition of the
tree's buffers (BUFx4 to BUFx16f, LVT) over their tables' range, which is
1.28 on the falling edge of BUFx16f (rising edges give 1.40 to 1.53). The
wires add the same transition at every corner, so a pin whose slew comes
mostly from its wire is not covered by the ratio, and the typical corner is
judged by the project's own check and by sign-off as well.

The hold margin of the timing repair covers the difference between the
flow's timer and sign-off, which read hold within 1 ps of each other on the
routed slice, and 6 ps by which hold inside a block reads worse in flat
timing at the top level than in the block alone (sign-off guide, closing
notes for asap7). A larger margin is paid by thousands of hold buffers,
since most scan chain neighbours meet hold by less than 15 ps at the fast
corner.

From release 2.1 hold is repaired where it is known best. At the tree only
the misses of the placement estimate are mended, without the margin, since
that estimate reads about 26 ps worse at FF than sign-off. Global routing
repairs setup alone. The ECO stage repairs hold to the margin on the
router's extracted wires, and the ``recover`` stage checks it last on the
open extractor's wires that sign-off uses, where the flow's timer still
reads hold about 1.3 ps better than sign-off, so that repair aims 1 ps
past the margin (``HOLD_TIMER_GAP``).

On route-7 the tree reaches the register clock pins 304 ps after the port,
on average at SS, with 42.6 ps of skew over all registers and 22.8 ps over the port
registers (sign-off's bound 58.8 ps). The worst clock pin slew is 63.5 ps
at SS and 57.8 ps at TT, both at leaf buffer inputs, and 32.7 ps at the
register pins at TT. Sign-off read setup slack of +38.8 ps at SS and hold
slack of +11.1 ps at FF, the worst of the three corners.

Registers on hold multiplexers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers below have an input port in their load enable. Synthesis
leaves them out of its clock gating and keeps each on a hold multiplexer,
because with an inferred gate the port would gate the clock of registers
that time its own budget, and sign-off's path search from
``m_axi_rvalid`` did not end on such a register (route-17). From release
2.1 every wide group but those of the page and command inputs sits behind
a clock gate (``cps_clock_gate``) that the RTL places and enables from
registers alone, so the clock stops while the channel is idle. The hold
multiplexer stays, and the port's path into the load enable is unchanged.
``make check-gate-enables`` searches the synthesized netlist for a path
from any input but ``clk`` to the enable of any clock gate, the RTL's and
those that synthesis infers, and fails on one.

=========================== ==================== ===== ============= ================================
Instance                    Registers            Bits  Port in the   Clock gate enable
                                                       load enable
=========================== ==================== ===== ============= ================================
u_axi_master                r_data_q             256   m_axi_rvalid  a read open, counted from its
                                                                     push into the AR buffer until
                                                                     the cycle after its last beat
u_axi_master                r_id_q, r_resp_q,    7     m_axi_rvalid  none
                            r_last_q
u_axi_master/u_ar_buffer    out_data             52    m_axi_arready core reset, entry behind, or a
                                                                     read request of the load
                                                                     engine, store engine or free
                                                                     stack
u_axi_master/u_aw_buffer    out_data             52    m_axi_awready core reset, entry behind, or a
                                                                     write request
u_axi_master/u_w_buffer     out_data             289   m_axi_wready  core reset, entry behind, a
                                                                     write request, or a burst whose
                                                                     last beat has not entered
u_decompressor/u_pgo_buffer out_data             257   pgo_ready     core reset, entry behind, or a
                                                                     group in the word decoder
u_cmd                       rsp_front_data       40    rsp_ready     entry behind, or a response
                                                                     retiring from the table
u_cmd                       head_cmd, spare_cmd  192   cmd_valid     none
u_compressor                skid_data_q,         257   pgi_valid     none
                            skid_last_q
u_compressor                in_data_q, in_last_q 257   pgi_valid     none
=========================== ==================== ===== ============= ================================

A source's term is a register or decodes registers: the request valids of
the load and store engines, the free stack's line state, the master's
count of open bursts and the decompressor's group valid. Each output
buffer takes it as ``in_active`` and asserts that ``in_valid`` is never
high without it. The master asserts that ``m_axi_rvalid`` comes only while
a read is open and that its six-bit count of open reads never wraps, since
the requesters open about 25 reads at most. A word that waits at the pins
needs no clock, since its hold multiplexer keeps it, and with ready high
and nothing behind it the register would load no valid word. The core
reset opens the output buffers' gates, so that their registers leave reset
holding the sources' idle values and AWLEN, ARLEN, WLAST and ``pgo_last``
are known.

While a channel's valid is low, its payload pins follow the source's idle
value only while the gate is open and otherwise hold their last value,
where release 2.0 followed the source in every cycle. The interface
specifies payload only while valid is high, so this is within it.

The R channel's ID, response and last stay on the clock, since every
requester decodes its register enables from them. With them behind the
gate, synthesis estimated those enables late and kept about 1,300 bits of
the load engine, staging buffer and free stack on hold multiplexers
instead of its own gates.

The page input's registers stay on the clock as well. A page can arrive
before its STORE, in any cycle in which ``pgi_ready`` is high, so a gate
enabled from registers would be open whenever the input has room, which is
nearly every idle cycle. The command register and the spare entry behind it
stay on the clock for the same reason, since a command can arrive in any
cycle in which ``cmd_ready`` is high. The AXI4-Lite R and B registers load from
registered state (``read_now``, ``write_now``) and synthesis gates them.

Throughput and latency
----------------------

========================== ========= ===================================
Figure                     Target    Bound
========================== ========= ===================================
store_page_cycles          128       one beat a cycle at 8 lanes
load_page_cycles           128       one beat a cycle at 8 lanes
hit_cycles                 6         edges from the one that completes
                                     the LOAD's handshake on ``cmd`` to
                                     the one that completes the
                                     handshake of its first sector read
                                     on AR, with ``m_axi_arready`` high
                                     (ARVALID rises at the fifth)
full_page_cycles           136       128 sector beats, 7 link beats and
                                     1 STT beat on one port
========================== ========= ===================================

An eight-sector page needs 128 sector beats, up to 7 link beats and one STT
beat on the AXI4 port, so it cannot stream in fewer than 136 cycles. A walk
of a cold page costs about 41 cycles a hop at a memory latency of 40, so
four walks run in flight to hide it.

The bench's workload measured 128, 128, 6 and 136 cycles for the four
figures on route-7's RTL, each at its target or bound.

Size and outline
----------------

The cell count of the plan was a first estimate of 50,000 instances. Trial
synthesis gave about 73,000 at 8 lanes and about 70,000 at 4, because the
256-bit page, sector and AXI4 paths, the staging and the walk slots do not
scale with the lane count. The throughput targets are stated at 8 lanes, and
4 lanes saved only 5% of the cells, so ``LANES`` stays 8 and the planned size
is about 75,000 instances. The frozen RTL synthesizes to 75,319 cells and
17,280 registers. The changes after the freeze (the load path of bench-3)
take the netlist of the release run, route-7, to 81,230 cells and 18,960
registers, which fill the fixed outline to 54.26%. Placed, with the clock
tree, the repair and hold buffers, taps and fill, route-7 holds 102,218
cells: 16,016 um2 of standard cells beside 11,475 um2 of SRAMs.

Utilization is standard-cell and macro area over core area, taken from the
synthesized netlist before scan. At freeze that netlist covered 22,780.9 um2,
so the starting utilization of 52% gives a core of 43,809 um2 or more. A 4:1
core of whole rows and sites gives the outline below.

============ =========== ============ ============ ===========================
Outline      Width (um)  Height (um)  Area (um2)   Derivation
============ =========== ============ ============ ===========================
Core         418.23      104.76       43,813.8     388 rows of 0.27 um, 7,745
                                                   sites of 0.054 um
Die          422.55      109.08       46,091.8     2.16 um margin each side
============ =========== ============ ============ ===========================

The macros stand in one row along the south edge in data-flow order, from
west to east: the store staging pair, the free stack, the tag SRAM, the data
SRAM, the link cache and the load staging pair. Each macro keeps a 2.16 um
halo. Pins on the long edges are on M5, and on the west edge on M4 and M6.

Every signal port's first cell lies within 25 um of its pin, so that the
port's wire stays out of the budgets that the views give the top level
(``make check-port-nets``). The clock port is judged otherwise: its net
drives the clock tree's root buffer alone, and its wire is then part of
the tree, whose latency and slew the clock checks and the views' clock
arcs carry (50 um to the root buffer on release 1.0). ``scan_en`` and
``scan_mode`` are exempt, since they feed buffer trees timed only in
shift mode at 10 ns.

Power grid
----------

============ ============ ========== ==========================================
Layer        Width (um)   Pitch (um) Use
============ ============ ========== ==========================================
M1, M2       0.018        0.54       standard-cell rails on row edges
M5           0.12         5.632      straps midway between blocked M7 tracks
M8           2.0          10.8       straps, joined to M5 by via stacks of
                                     seven cut rows
M9           2.0          6.4        straps over the whole height, the block's
                                     supply pins
============ ============ ========== ==========================================

The pitch is per net, and VDD and VSS alternate. The M5 to M8 stacks are held
to seven cut rows so that their M6 pads stay within M6's width limit and
leave room for the clock trunk. The macros join the grid on M4 and M5.

The static drop is judged with the chip's bumps as the only feed. Each rail
has a bump every 50 um each way: VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um from the die's lower-left corner, for bump centres
inside the die, which gives 16 bumps of each rail. VSS then has no bump row
within 42 um of the south edge, which is the worst alignment of a 50 um grid
for the cells between the macros. A bump's 16 um pad feeds the M9 straps of
its net that it covers, two or three at this pitch, at the pad's centre line
and at its two edges along each strap. ``scripts/power_sources.py`` prints
these feed points from the DEF for the sign-off configuration, and ``make
check-power-sources`` compares them with the configuration.

The M9 pitch follows from the drop. With one strap of each net every 25.6 um,
as first planned, route-5's layout dropped 4.52% on VSS from these bumps
(a pad over no strap of its net fed the nearest one),
and 2.50% with the straps at 2.0 um every 6.4 um, in a trial that rebuilt
only M9 on the same layout. M9 and M8 both have 0.4 ohm a square, so the
drop falls mostly along M9 from the bump rows to the south edge. On
route-7, with M8 straps of 1.6 um, sign-off read 2.51% on VSS, worst at
the free stack's SRAM, and 1.61% on VDD. The limit of 3% is the
slice's share, and the chip's own drop from the package to the bumps adds
to it.

Spare cells
-----------

From release 2.1 the slice carries spare cells, so that a later fix can be
made in the metal layers alone. They stand in 36 groups, one at the centre
of each tile of a grid of 12 columns by 3 rows over the core, a pitch of
34.85 um by 34.92 um. A centre that falls under an SRAM or its halo moves
to the nearest side or top of that keep-out, 3 um clear of it. Every point
of the standard-cell rows then lies within 30 um, in a straight line, of a
cell of some group. On the first layout built with them (run spares-1)
the farthest point lay 23.9 um from a group, on the west edge of the core. A route is
Manhattan, so it can take up to 1.41 times that distance.

Every group holds the same cells, all of them LVT, the only threshold that
the flow allows for flip-flops:

========= ====================== ===== ==========
Kind      Cell                   Count Area (um2)
========= ====================== ===== ==========
tie       TIELOx1_ASAP7_75t_L    1     0.044
inv       INVx1_ASAP7_75t_L      2     0.087
nand      NAND2x1_ASAP7_75t_L    2     0.175
nor       NOR2x1_ASAP7_75t_L     2     0.175
aoi       AOI22x1_ASAP7_75t_L    1     0.146
oai       OAI22x1_ASAP7_75t_L    1     0.146
xor       XOR2x1_ASAP7_75t_L     1     0.175
buf       BUFx2_ASAP7_75t_L      1     0.073
dff       DFFHQNx1_ASAP7_75t_L   2     0.583
group                            13    1.604
slice     36 groups              468   57.74
========= ====================== ===== ==========

A cell is named ``spare_COLUMN_ROW_KINDINDEX``, with columns 0 to 11 from
west to east, rows 0 to 2 from south to north and the index from 0 (for
example ``spare_6_2_nand1``). Every input of a group, the flip-flops' D
included, is on the net ``spare_COLUMN_ROW_tie`` of the group's TIELO cell,
and every output is open. The flip-flops have no scan input and no reset
and are on no scan chain. Their clock pins are on ``clk`` before the clock
tree is built, so that each gets a leaf of the tree. A flip-flop whose
clock pin was tied would be an unclocked register to the timer. The 72
spare flip-flops load the tree and take about 0.85 fJ a cycle each at TT
(the Liberty's clock-pin energy with D low, and the pin's charge), about
0.06 mW at 1 GHz before the tree's share. This is an estimate.

The spares are placed after detailed placement, with the placed design held
still, and are fixed (FIRM) before the clock tree. The gates and the tie
cells are also marked dont_touch, so that no repair resizes or removes them.
The flip-flops are not, since the tree builder must connect their clock
pins. They keep their size because they lie on no timed data path: D is
constant and QN drives nothing. Their area counts in ``cell_area_um2``.

Sign-off's structure and equivalence checks passed on the placed netlist
with the spares (run spares-1). Equivalence proved the synthesized
netlist's 19,026 registers and passed with the 72 spare flip-flops, which
nothing reads, beside them. Sign-off's timing checks need routed wires.
On the placed layout only its early run times the design, with ideal
clocks, and its constraint checks passed in both modes, but they passed
as well with every spare clock pin tied, so that run cannot show an
unclocked spare. No check refused a spare kind, so the mix is the one
planned. ``make check-spares`` holds a layout to the grid's reach,
the mix, the ties, open outputs, scan and the clock, and runs in ``make
signoff`` on the final layout.

A metal-only change can build the following from one group:

- any gate of two inputs, from NAND2, NOR2 and INV, and an inversion of
  polarity at any net;
- a 2:1 multiplexer from AOI22 or OAI22 with one inverter for the select
  and one for the output, or an AND-OR or OR-AND term of four inputs;
- a parity or compare bit from XOR2;
- a buffer to split a long or heavily loaded net, or to add hold delay;
- a constant 0 from the tie cell, or a 1 through an inverter;
- a register of up to two bits on ``clk``. DFFHQNx1 gives only the inverted
  output, and has no reset and no enable, so a reset or load enable takes
  a gate ahead of D (NOR2 with the reset, or the multiplexer above). A
  spare flip-flop stays outside the scan chains, and on an ungated leaf of
  the core clock unless its clock pin is moved to another tree net within
  reach.

A fix that needs more than one group takes cells from neighbouring groups,
with the longer wires that this implies.

Speed grade of 1 GHz
--------------------

Release 2.0 is a faster grade of the slice for the chip's 1 GHz product.
Its function is release 1.1's, and its ports, outline (die 46,091.8 um2),
pin places and order, macro row and floorplan are release 1.1's, so the
chip's floorplan takes either grade unchanged. Only the clocks and the
budgets that scale with them change:

=================================== ==================== ====================
Item                                Release 1.x          Release 2.0
=================================== ==================== ====================
``clk``, func                       1.176 ns             1.000 ns
``clk_reg``, func                   2.352 ns             2.000 ns, divided
                                                         from ``clk`` as
                                                         before
north ports and ``reg_clk_phase``   470 ps               400 ps
``m_axi_*``                         590 ps               500 ps
``s_axil_*``                        1.06 ns of 2.352 ns  0.90 ns of 2.0 ns
reset inputs, max delay             1.176 ns             1.000 ns
shift                               10 ns, 4.0 ns at     unchanged
                                    the ports
=================================== ==================== ====================

The budgets keep the neighbours' share of the period (40% north, 50% on
AXI4 and 45% on AXI4-Lite). The corner, the uncertainty (35 ps setup, 8 ps
hold), hold closure at SS, TT and FF, SLVT on at most 28% of the cells,
the layers, the manufacturing rules, scan and the 3% IR limit are those
of release 1.x. The grade is signed off as configuration ``cps_1ghz``, at
the same level and top module, with its own hand-off views. Releases 1.0
and 1.1 are still built and signed off from their own commits
(``455fa00`` and ``48dc809``) by ``make signoff-1.0`` and ``make
signoff-1.1``.

Cycle figures
~~~~~~~~~~~~~

The figures of the section Throughput and latency stay: 128 cycles a page
each way, a translation hit in 6 cycles and the bound of 136 cycles for an
eight-sector page. One 32-byte beat a cycle at 1 GHz moves 32 GB/s each
way. No stage is added on the hit path.

Behaviour at the ports
~~~~~~~~~~~~~~~~~~~~~~

Every change for speed keeps the behaviour at the ports that the
interface document and this specification state, cycle for cycle:

- Every port follows the valid/ready rule, with valid and data held until
  the transfer, and every output that is not tied is driven from a
  flip-flop.
- A translation hit issues its first sector read address six cycles after
  the LOAD command's handshake.
- Pages stream at one beat a cycle on ``pgi`` and ``pgo`` while the other
  side is ready, and ``m_axi_rready`` and ``m_axi_bready`` are high in
  every cycle outside the core reset.
- Responses and LOAD pages leave in command order.
- The AXI4 traffic keeps the rules of the interface's section Ordering.
  Bursts are INCR of 1 or 16 beats, write data follows the order of the
  write addresses, and a table read is not granted while a write to its
  line is requested or waiting for its B response.
- The reset sequences counted in ``clk`` edges, ``reg_clk_phase`` and the
  256-cycle sweep are unchanged.

The top-level testbench is release 1.1's, locked, and every change for
speed must pass it unchanged, with its figures ``store_page_cycles``,
``load_page_cycles``, ``hit_cycles`` and ``full_page_cycles`` at 128, 128,
6 and 136. The ready-pulse bench (``tb/unit/cps_ready_pulse_tb.sv``)
drives every ready input of a driven channel from random patterns with
one-cycle pulses: the memory model's AWREADY, WREADY and ARREADY, the
AXI4-Lite master's RREADY and BREADY, and the ``pgo`` and ``rsp`` sinks.
It checks that valid and payload stay stable until the handshake, that a
burst carries AWLEN + 1 beats and gets one B, that no beat is taken
twice, that every LOAD returns the stored page's 128 beats in order and
that every response carries the expected status. Its memory answers
OKAY only and its table never runs out of sectors, so error responses
and spill traffic are left to the top-level testbench, which also holds
``hit_cycles`` to 6. The output buffer has a unit bench of its own
(``tb/unit/cps_out_buffer_tb.sv``).

Ready inputs of the driven channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ready input of a channel that the slice drives cannot be registered at
its pin. The output register would then see the handshake a cycle late and
hold the beat into the next cycle, where ready can still be high, so the
beat would be taken twice and a sector burst would carry 17 beats.
Instead each such ready (``m_axi_awready``, ``m_axi_wready``,
``m_axi_arready``, ``s_axil_rready``, ``s_axil_bready``, ``pgo_ready`` and
``rsp_ready``) reaches, through at most one gate, only the load enables of
the channel's output register and of a second entry behind it, and no
clock gate's enable. The two entries are ``cps_out_buffer``. Its
output register drives the pins, the second entry takes the beat that
arrives while the output is held, and its room signal comes from a
register, so the source never waits on the ready input. Every other input
is registered at its pin.

This is what an integrator sees differently. The top level gives these
ready inputs the port budget of the table like any other input, and the
slice takes the rest of the cycle for one gate and the enable's setup, so
their setup checks in the timing views are larger than at a registered
input. The port budget leaves the AXI4 ready about 380 ps for the gate and
its wires (1,000 ps less the 500 ps budget, the 35 ps uncertainty and the
85 ps setup of a clock gate's enable), less the time by which the gate's
clock leads its registers' clock. Release 1.0's path from the same pins
had four gates and took 330 ps. For the same reason the clock gates stand
by their registers, since a gate that fires ahead of its registers takes that lead
from its enable path and adds hold buffers.

Two timings inside the interface's freedom move by one cycle, because
nothing but the output buffers may read these ready inputs:

- On the register port, ``s_axil_arready`` rises one ``clk_reg`` cycle
  after the R handshake and ``s_axil_awready`` and ``s_axil_wready`` one
  after the B handshake, so back-to-back accesses take four ``clk_reg``
  cycles instead of three. The slave still takes one read and one write at
  a time.
- A LOAD's response, and a command queued behind it, leave one cycle later,
  since ``page_done`` follows the last beat's handshake by a cycle.

The counters STORES to ERRORS and the ERROR bits of a response's status
take a response one core cycle after its ``rsp`` handshake, but the
registers read them with that cycle's response added, and a clear of a
bit in that cycle wins over it, so what the register port sees is
release 1.1's.

Free-stack pop
~~~~~~~~~~~~~~

The next sector to hand out is held in a register, so a pop is decided
from registered state, a cycle earlier than in release 1.x. The register
is refilled in the cycle after a pop, from a pointer pushed in that cycle,
then the top entries, then the fresh-sector counter, so the stack gives
one sector every second cycle. The store engine needs a sector at most
every 16 cycles, so the added cycle costs no throughput. A pointer pushed
in the cycle after a pop is handed out before the top entry, which the
interface leaves free, and an empty stack answers NO_SECTOR up to a cycle
later than in release 1.x. A clear or a core reset withdraws the offered
sector in its own cycle, so no sector of an old epoch is taken.

Loops and the work list
~~~~~~~~~~~~~~~~~~~~~~~

The dictionary loop stays one cycle, as the section Compressor states, and
the decompressor's group loop stays one cycle, since 128-cycle loads need a
group every cycle. Route-12's routed database, timed at 1.000 ns with the
grade's constraints and nothing else changed, had a worst setup slack of
-148.0 ps at SS on 2,585 failing endpoints in many path classes, because
that layout was repaired for 1.176 ns. That run (timing-1ghz) is the work
list, and each RTL change is sized against it.

A placement of release 1.1's RTL at 1.000 ns, with ideal clocks, 5% OCV,
the uncertainty, scan flops and clock gates in, gave the group loop
+70.5 ps and the dictionary loop +76.2 ps, with SLVT on 4.6% of the cells.
Each loop must have +33 ps or better before the clock tree, because the
group loop lost about 33 ps from placement to the routed sign-off in
release 1.x. Both loops have that margin, so the fallback below is used
only if a later run needs it.

The group loop's fallback does not rest on SLVT. The next offset is
computed ahead for every nibble position of the three-word window from the
registered window, each position's group length coming from its code
vector by the pair lookup. Every field of a group is a whole number of
nibbles, so offsets 0 to 527 take 132 positions. The loop then holds only
a 132-way select of an 8-bit offset and the shift adjustment, and the
code-vector shifter and the pair-length adds move off it. The cost is
about 132 length lookups.

Power and outline
~~~~~~~~~~~~~~~~~

The macro power estimates scale with frequency:

============== ========== ========
Macro          850 MHz    1 GHz
============== ========== ========
64x256, each   6 mW       7.06 mW
256x128        5 mW       5.88 mW
256x256        8 mW       9.41 mW
256x64         3 mW       3.53 mW
256x32         2 mW       2.35 mW
============== ========== ========

They are estimates, since the SRAM models carry no power. Sign-off read a
static drop of 2.51% on route-12 at 850 MHz, which at 1 GHz reaches about
2.95% on the release grid, 0.05 points inside the limit. The grade
reinforces the straps, and its own run gives the drop. The bumps stay as
in the section Power grid, since the chip's bumps do not change with the
grade.

The outline is release 1.x's, fixed at that release's RTL freeze from 52%
of its netlist, and is not derived again. The grade's netlist starts at
whatever it fills of that core, which is recorded and not set, and the
utilization check (``make check-layout``) reports it. Release 1.1's
netlist fills 53.99%.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through a clock gate, ``u_clock_gate``
(a ``cps_clock_gate``), enabled by the wrapper input ``clock_enable``. Its
test enable is tied low in the RTL and joined to ``scan_en`` in the layout,
as for the gates that synthesis inserts. The owning unit forms the enable
from registers through a few gates, never from a port of the slice or from
a request formed in the same cycle, so that it is open in every cycle in
which the macro's ``ce`` can be high. The macro's read data changes only at
an edge with ``ce`` high, so a stopped clock leaves ``rdata`` as the last
read left it, and every unit takes ``rdata`` in the cycle after the read.
The wrapper asserts (``access_clock_open``) that ``ce`` is never high at an
edge while ``clock_enable`` is low.

====================== =============================== ===========================================
SRAM                   Enable                          Covers
====================== =============================== ===========================================
staging bank, store    ``in_count`` nonzero with       A write takes a word from the input
and load engine        ``write_pos[0]`` on the bank,   buffer, to the bank of ``write_pos[0]``
(``u_even_ram``,       or ``in_count`` two; or         or, as the second of two, to the other.
``u_odd_ram``)         ``stored`` nonzero with         A read needs a stored word and a free
                       ``read_pos[0]`` on the bank and place in the output buffer. All are
                       room in the output buffer       registers of the FIFO.
free stack             line state SPILL_READ or        The line transfers are those two states.
(``u_stack_ram``)      FILL_WRITE; ``top_count`` above A top spill needs more than twelve
                       12; ``top_count`` at most 4     entries, and a refill at most four with
                       with ``ram_count`` nonzero      the SRAM not empty.
translation cache      ``sweep_valid``,                The sweep counter and the write stage
tags (``u_tag_ram``)   ``write_pending``, either       write. A start needs a fill request or
                       engine's fill request, or       ``lookup_valid``, and the command front
                       ``tec_req_pending``             end raises ``lookup_valid`` only under
                                                       ``tec_req_pending``.
translation cache      as the tags, with               The write stage writes entries only for
entries                ``write_data_pending`` in place fills.
(``u_data_ram``)       of ``write_pending``
link cache             ``sweep_valid``, or a write,    Every access is a sweep step or the
(``u_link_ram``)       fill or lookup request          handshake of one of these requests, each
                                                       a register of its engine held until
                                                       served.
====================== =============================== ===========================================

``tec_req_pending`` is high while the store park holds a STORE and the
store engine's ``room`` is high, or while the command register holds a
LOAD or FREE, the load engine's ``room`` is high, the next tag is free and
no command in flight has the same page.
It comes from registers of the front end and of the engines, and an
assertion in ``cps_cmd`` checks that it covers ``tec_req_valid``. The fill
requests (``fill_valid`` of both engines, which carries the store engine's
drop) and the link cache's requests are registers of the engines or, for
the store engine's link write, an AND of its registers. The sweep after a
core reset and after INIT is ``sweep_valid``.

In the bench's workload run (``make sram-activity``, 32,346 cycles) the
staging banks, the link cache and the free stack are clocked exactly in
their access cycles: 15.4% for each store bank, 10.8% for each load bank,
5.0% for the link cache and none for the free stack, whose top stays
between its refill and spill levels. The translation cache's gates are
open in 4.8% (tags) and 4.7% (entries) of the cycles, for 4.6% and 4.5%
of accesses, the rest being cycles in which a request waits while the
operation ahead of it compares.


Power and area (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps release 2.0's function, ports, clocks, budgets, outline,
pins, macro row and cycle figures, and draws at most 94.0 mW
at TT in the bench's workload with at most 15,600 um2 of standard cells,
spare cells included. Sign-off's power figure adds the macro estimates of
the section Power and outline to the power of every cell and macro pin,
computed from the workload's activity on the routed netlist. Each SRAM's
Liberty charges 1.345 pJ on every clock edge, whether or not the macro is
accessed, which is 2.69 mW a macro at 1 GHz.

Power by group in the workload at TT (``make power-breakdown``, which
splits a sign-off run's figure):

===================== ============== ==============
Group                 2.0 (route-20) 2.1 (route-21)
===================== ============== ==============
SRAM estimates        49.41 mW       49.41 mW
SRAM clock pins       21.52 mW       1.80 mW
SRAM data pins        0.12 mW        0.12 mW
clock buffers         9.78 mW        12.18 mW
clock gates           3.06 mW        3.31 mW
register clock pins   8.82 mW        8.32 mW
register data         3.04 mW        3.06 mW
logic                 9.64 mW        9.27 mW
hold buffers          0.45 mW        0.13 mW
leakage               1.16 mW        1.15 mW
total                 106.97 mW      88.73 mW
===================== ============== ==============

The levers, in order of their effect:

- SRAM clocks. Each macro's clock passes a clock gate in its wrapper,
  enabled from registered state (section SRAM clock gates). In the
  workload the SRAMs are accessed in 0% (free stack) to 15.4% (store
  staging) of the cycles.
- Idle registers. The output buffers' payload registers, the AXI4 R data
  register and the response register stop while their channel is idle
  (section Registers on hold multiplexers). Their gates removed about
  half of the 946 gated bits' clock edges in the workload.
- Hold buffers. Hold is repaired on the routed layout's extracted wires
  with the 7 ps margin, and the last repair uses the same extractor as
  sign-off (section Clock tree and margins). The SRAM inputs' 50 ps of
  hold is met by the SRAM clock's lead. Route-21 has 2,434 hold buffers
  (198.3 um2), against 7,899 in route-20.
- Sizing. After the routed ECO the ``recover`` stage downsizes every path
  with setup slack above the 15 ps margin at SS and takes out hold buffers
  whose endpoints keep the hold margin without them, each round routed and
  extracted again.

The recovery trial on route-20's routed database (runs/recovery_trial.rst)
sized the last two levers before the RTL changes: 398.4 um2 freed, 301.5
um2 of it in hold buffers.

The integrator sees no change at the ports. Every valid, ready and payload
while its valid is high behaves cycle for cycle as in release 2.0 (``make
port-trace`` over the bench's twelve runs). A payload output may hold its
last value while its valid is low, which the interface allows. No clock
gate's enable depends on an input port (``make check-gate-enables``), so
the port budgets and the views are timed as in release 2.0. The spare
cells add no port and load only the clock tree.

Derivative outline (release 3.0)
--------------------------------

Release 3.0 is the 1 GHz grade laid out in a 2:1 rectangle of the same
area, for a chip that gives each slice a squarer place between the same
neighbours. Its RTL, function, ports, clocks, budgets, cycle figures and
top-level bench are release 2.1's. Both outlines are built
from one flow: ``OUTLINE=4to1`` (the default) gives release 2.1's layout
and ``OUTLINE=2to1`` the derivative's, each in its own build folder and
each signed off by its own configuration (``cps_1ghz`` and
``cps_1ghz_2to1``), which include the same limits.

Outline
~~~~~~~

============ =========== ============ ============ ===========================
Outline      Width (um)  Height (um)  Area (um2)   Derivation
============ =========== ============ ============ ===========================
Core         299.43      147.42       44,142.0     546 rows of 0.27 um, 5,545
                                                   sites of 0.054 um
Die          303.75      151.74       46,091.0     2.16 um margin each side
============ =========== ============ ============ ===========================

The die's area lies in the window of the grade's limit (46,090 to 46,093
um2), and its ratio, 2.0018, is the only point of the row and site grid in
that window that rounds to 2.00. The frozen netlist fills the core to
51.61%, against 51.99% in the 4:1 core.

Macro row and band
~~~~~~~~~~~~~~~~~~

The macros keep release 2.1's order and facing from west to east: the
store staging pair, the free stack, the tag SRAM, the data SRAM, the link
cache and the load staging pair. Eight macros with both halos take 242.6
um of the 299.43 um width, which leaves 56.8 um of gaps, less than the
85 um that the AXI4 channels take beside their macros in release 2.1. The
row therefore stands on a band along the south edge, and the AXI4 pins lie
under the macros. The macros sit flush with the west and east edges with
equal gaps of 13.05 um between them.

============================== ========== ==================================
Macros                         Height of  Band holds
                               the row
============================== ========== ==================================
store and load staging pairs   12.96 um   the W and R data registers, the
                                          AXI4 master's W output buffer
free stack, tag, data, link    6.48 um    the AW, AR and B registers
============================== ========== ==================================

A height must be a multiple of 2.16 um, the least common multiple of the
row height (0.27 um) and the M4 track pitch (0.048 um), because the
macros' pins lie on M4 and reach its tracks only at heights on both grids. The
floorplan refuses any other height. The band is sized from its
contents at release 2.1's fill: the AXI4 master's port registers and
output buffers take about 850 um2 of cells, about 1,700 um2 of band at
51.9%, or 6 um over the core's width, and the W and R register groups of
about 235 and 95 um2 under their 75 um wide staging pairs need more depth
there. Above the band, about 88 um of height stand over the staging pairs
and about 55 um over the caches. The compressor and code packer place
themselves over the store pair, the decompressor and load engine over the
load pair, and the command front end, cache controller and CSRs in the
centre and at the west end.

Pins
~~~~

The north long edge takes the command, response and page ports with the
clock at mid-edge, the south long edge AXI4, and the west edge AXI4-Lite
and scan, on release 2.1's layers (M5 on the long edges, M4 and M6 on the
west edge). Each channel keeps release 2.1's order, layers and pitch, so
the densities and the length of the ready select trees stay as they were:

=============================== ======================================
Channel                         Centred on
=============================== ======================================
m_axi_w*                        the odd store staging SRAM
m_axi_r*                        the load staging pair
m_axi_aw*, m_axi_ar*, m_axi_b*  the die's middle
pgi_*                           the store staging pair
pgo_*                           the load staging pair
cmd_*, rsp_*, clock, resets     the die's middle
west edge                       the middle of the west edge
=============================== ======================================

The W channel stands under the odd store SRAM rather than under the whole
pair, because the W buffer's 578 registers place themselves between the
staging SRAMs' read ports in the gap of the pair and the AXI4 master's
control in the centre, and the pins then lie under the middle of the
group. The pins were placed by this plan once, by ``make
pin-table-2to1``, and the table it wrote (flow/release_3_0_outline.txt)
is read from then on; ``make check-outline`` holds each outline to its own
table and die ratio.

Clock, power and spares
~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built by the flow's own stage on both outlines, with the
same buffers, layers and rules: trunk and branches on M6 and M7 at double
spacing, every fourth M7 track blocked, the SRAM gates hung ahead of the
registers by the SRAM clock lead, and the clock gates at their plain sizes
(section Clock tree and margins). The builder lays the tree out from the
placement, so the trunk follows the 2:1 shape without a setting of its
own. The clock enters at mid-north.

The power grid keeps release 2.1's strap widths and pitches. The bumps
follow the same rule, one a rail every 50 um each way from the die's
lower-left corner (VDD at 25 + 50i um, VSS at 50 + 50i um in both
directions), which gives 18 bumps of each rail on the 2:1 die, and the
feed points come from its straps (``scripts/power_sources.py``, 297 points
in signoff/cps_1ghz_2to1.toml).

The spare cells stand on a grid of 9 columns by 4 rows (36 groups, as in
release 2.1) so that every point of the rows lies within 30 um of a group.
A grid point under a macro moves beside, above or, where the macro stands
on the band and the band holds the group, below it.
