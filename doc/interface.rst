Drumlin-CPS interface
=====================

The slice ``cps`` is seen from outside through four clocked ports on the
north edge (commands, responses, page input, page output), an AXI4 master
on the south edge, an AXI4-Lite register slave on the west edge and the scan
controls. Every port except ``s_axil_*`` is timed on ``clk``. The register
port is timed on ``clk_reg``, which is ``clk`` with every other pulse removed
(see the clocks section). The module's one parameter, ``LANES`` (8), sets
how many words of a beat the compressor and decompressor handle in a cycle,
and changes no port.

Ports
-----

In the clock column, "none" marks an asynchronous input and "static" an
input that is held constant in each mode.

=============== ===== ===== ======= ===========================================
Port            Dir   Width Clock   Function
=============== ===== ===== ======= ===========================================
clk             in    1     \-      core clock, 850 MHz (1176 ps) in release
                                    1.x, 1 GHz (1000 ps) in release 2.0
core_rst_n      in    1     none    core reset, asynchronous assertion, active
                                    low
reg_rst_n       in    1     none    register reset, asynchronous assertion,
                                    active low
cmd_valid       in    1     clk     command valid
cmd_ready       out   1     clk     command ready
cmd_data        in    96    clk     command word
rsp_valid       out   1     clk     response valid
rsp_ready       in    1     clk     response ready
rsp_data        out   64    clk     response word, bits 63:40 tied to zero
pgi_valid       in    1     clk     page input beat valid
pgi_ready       out   1     clk     page input beat ready
pgi_data        in    256   clk     page input beat, word 0 in bits 31:0
pgi_last        in    1     clk     last beat of a page (beat 127)
pgo_valid       out   1     clk     page output beat valid
pgo_ready       in    1     clk     page output beat ready
pgo_data        out   256   clk     page output beat, word 0 in bits 31:0
pgo_last        out   1     clk     last beat of a page (beat 127)
m_axi_awvalid   out   1     clk     AXI4 write address valid
m_axi_awready   in    1     clk     AXI4 write address ready
m_axi_awid      out   4     clk     write ID, see the ID table
m_axi_awaddr    out   40    clk     write byte address
m_axi_awlen     out   8     clk     burst length less one (0 or 15)
m_axi_awsize    out   3     clk     tied to 3'b101 (32 bytes)
m_axi_awburst   out   2     clk     tied to 2'b01 (INCR)
m_axi_wvalid    out   1     clk     AXI4 write data valid
m_axi_wready    in    1     clk     AXI4 write data ready
m_axi_wdata     out   256   clk     write data
m_axi_wstrb     out   32    clk     byte strobes
m_axi_wlast     out   1     clk     last beat of a burst
m_axi_bvalid    in    1     clk     AXI4 write response valid
m_axi_bready    out   1     clk     AXI4 write response ready
m_axi_bid       in    4     clk     write response ID
m_axi_bresp     in    2     clk     write response
m_axi_arvalid   out   1     clk     AXI4 read address valid
m_axi_arready   in    1     clk     AXI4 read address ready
m_axi_arid      out   4     clk     read ID, see the ID table
m_axi_araddr    out   40    clk     read byte address
m_axi_arlen     out   8     clk     burst length less one (0 or 15)
m_axi_arsize    out   3     clk     tied to 3'b101 (32 bytes)
m_axi_arburst   out   2     clk     tied to 2'b01 (INCR)
m_axi_rvalid    in    1     clk     AXI4 read data valid
m_axi_rready    out   1     clk     AXI4 read data ready
m_axi_rid       in    4     clk     read data ID
m_axi_rdata     in    256   clk     read data
m_axi_rresp     in    2     clk     read response
m_axi_rlast     in    1     clk     last beat of a burst
s_axil_awvalid  in    1     clk_reg AXI4-Lite write address valid
s_axil_awready  out   1     clk_reg AXI4-Lite write address ready
s_axil_awaddr   in    12    clk_reg register byte address
s_axil_wvalid   in    1     clk_reg AXI4-Lite write data valid
s_axil_wready   out   1     clk_reg AXI4-Lite write data ready
s_axil_wdata    in    32    clk_reg write data
s_axil_wstrb    in    4     clk_reg byte strobes
s_axil_bvalid   out   1     clk_reg AXI4-Lite write response valid
s_axil_bready   in    1     clk_reg AXI4-Lite write response ready
s_axil_bresp    out   2     clk_reg write response, OKAY or SLVERR
s_axil_arvalid  in    1     clk_reg AXI4-Lite read address valid
s_axil_arready  out   1     clk_reg AXI4-Lite read address ready
s_axil_araddr   in    12    clk_reg register byte address
s_axil_rvalid   out   1     clk_reg AXI4-Lite read data valid
s_axil_rready   in    1     clk_reg AXI4-Lite read data ready
s_axil_rdata    out   32    clk_reg read data
s_axil_rresp    out   2     clk_reg read response, OKAY or SLVERR
reg_clk_phase   out   1     clk     high in every core cycle that ends on a
                                    clk_reg rising edge, low in every other
scan_en         in    1     static  scan shift enable
scan_mode       in    1     static  scan mode, holds the register clock gate
                                    open
scan_in         in    8     clk     scan chain inputs
scan_out        out   8     clk     scan chain outputs, tied to zero in the
                                    RTL and driven by the chains once they
                                    are stitched after placement
=============== ===== ===== ======= ===========================================

Every valid/ready pair follows the AXI4 rule: a transfer happens in a cycle
in which both are high, and a valid that has been raised stays high, with
its data unchanged, until the transfer. Every output that is not tied is
driven from a flip-flop next to its pin. Every data input goes to a
flip-flop, and the valid and ready inputs take part in the handshake logic
of the port's buffer in the cycle in which they arrive.

The port budgets below are the part of the period that the neighbour
takes, counted from the mean clock arrival at the slice's registers, for
input and output delays alike. Each reset is bounded by one core period
from its pin to its synchronizer. In scan shift every port
but the clock, the resets and the two scan controls has 4.0 ns of 10 ns
in both releases.

=================================== ===================== =====================
Ports                               Release 1.x (850 MHz) Release 2.0 (1 GHz)
=================================== ===================== =====================
``cmd_*``, ``rsp_*``, ``pgi_*``,    470 ps                400 ps
``pgo_*``, ``reg_clk_phase``
``m_axi_*``                         590 ps                500 ps
``s_axil_*``, on ``clk_reg``        1.06 ns of 2.352 ns   0.90 ns of 2.0 ns
``core_rst_n``, ``reg_rst_n``,      1.176 ns              1.000 ns
pin to synchronizer
=================================== ===================== =====================

In release 2.0 the ready input of each channel that the slice drives
(``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``,
``s_axil_rready``, ``s_axil_bready``, ``pgo_ready`` and ``rsp_ready``)
reaches, through at most one gate, only the load enables of that
channel's output register and of a second entry behind it, and no clock
gate's enable. Its path inside the slice is that gate and
the enable's setup, in the part of the cycle that the port budget leaves.
The channel's outputs are still driven from flip-flops, and every other
input is registered at its pin. Release 2.0 behaves as release 1.1 at
the pins, cycle for cycle, wherever this document states the behaviour.

The slice issues bursts of the INCR type only, of 32-byte beats. Table lines
and spill lines move as single beats (``len`` 0) and sectors as 16-beat
bursts (``len`` 15). ``m_axi_rready`` and ``m_axi_bready`` are high in
every cycle outside the core reset, because the slice reserves room for all
read data before it issues a read. The slice relies on the AXI4 rules that
B responses of one ID and read bursts of one ID return in issue order.

===== ========= ==========================================================
ID    Channel   Transactions
===== ========= ==========================================================
0     read      sector bursts of a LOAD
1     read      spill line fills of the free stack
2     read      STT line of a STORE that missed in the translation cache
4-7   read      STT lines of walks 0 to 3 (LOAD and FREE)
8-11  read      link lines of walks 0 to 3 (LOAD, FREE and the old chain of
                a STORE over a stored page)
0     write     sector bursts and link entries of a STORE
1     write     spill lines of the free stack
2     write     STT entry of a STORE
3     write     STT clear of a FREE
===== ========= ==========================================================

Commands
--------

A command is one 96-bit word.

========= ======== ==============================================
Bits      Field    Meaning
========= ======== ==============================================
7:0       opcode   8'h01 STORE, 8'h02 LOAD, 8'h03 FREE
15:8      id       request ID, returned in the response
47:16     page     page number
95:48     reserved must be zero
========= ======== ==============================================

STORE takes the next page on the page input port. Each STORE command owns
exactly one page of 128 beats on ``pgi``, in command order, whatever its
status, and the beats of a refused STORE are read and dropped. A word with
opcode 8'h01 and a reserved bit set is a STORE with status INVALID and owns
a page too. The page can arrive before, with or after its command, and the
page input port takes beats whenever its buffer has room, even while the
slice is in INIT or has no STORE waiting. No other command uses ``pgi``.

The host must supply a STORE's page without waiting for any response or
any beat on ``pgo``. A sector burst of a STORE can start before all its
page's beats have arrived, and the write data of later AXI4 writes, the STT
clear of an older FREE among them, waits behind the burst. A host that held
back page data until such a FREE responded would stall the slice.

In the same way the host must take beats on ``pgo`` and responses on
``rsp`` without waiting for one another or for ``pgi`` to take a beat. A
LOAD's response leaves only after the last beat of its page has been
transferred, and the responses of later commands wait behind it, so a host
that held back ``pgo`` until that response arrived would stall the slice.
A host that stopped taking responses would in turn stop the issue of new
commands once all 16 tags of the response table are in use.

LOAD returns the page on the page output port, 128 beats, when its status is
OK or BUS_ERROR. A LOAD with any other status returns no beats. Pages leave
in the order of their LOAD commands.

FREE releases the page's sectors and clears its STT entry. A FREE of a page
without a valid entry writes nothing.

Commands are issued in command order from a two-entry input buffer. A
STORE is issued into a one-entry park, with its place in the response order
kept, and leaves it when the store path has room, so that the LOADs and
FREEs behind a waiting STORE can be issued. While the park is full, the
next STORE waits in the input buffer. A LOAD or FREE can pass the parked
STORE. How many more STOREs that wait for their pages the store path takes
is free.

Responses
---------

Every command gets exactly one response, and responses leave in command
order. A LOAD's response leaves after the last beat of its page has been
transferred.

========= ========= =====================================================
Bits      Field     Meaning
========= ========= =====================================================
7:0       id        request ID of the command
15:8      opcode    opcode of the command
19:16     status    see the status table
23:20     count     sectors of the page (STORE: sectors its code needs,
                    up to 9; LOAD and FREE: count of the STT entry)
39:24     length    length of the page's code in bytes, a multiple of 32
                    (STORE: its code; LOAD and FREE: length of the STT
                    entry)
63:40     reserved  zero
========= ========= =====================================================

For a command with status RANGE or INVALID, count and length are zero. For
LOAD and FREE with status ABSENT, or with a failed read of the STT line,
count and length are zero.

Status codes
------------

====== ============ ===================================================
Code   Name         Meaning
====== ============ ===================================================
0      OK           done
1      TOO_LARGE    STORE whose code needs more sectors than the core's
                    copy of SECTOR_LIMIT; the table is unchanged
2      RANGE        page number at or above the core's copy of
                    PAGE_COUNT
3      ABSENT       LOAD or FREE of a page that has no valid entry
4      NO_SECTOR    STORE that found no free sector; the table is unchanged
5      BUS_ERROR    an AXI4 response of SLVERR or DECERR to a transaction
                    of the command
6      INVALID      unknown opcode, or a reserved bit set
====== ============ ===================================================

INVALID is reported for an unknown opcode or a reserved bit whatever the
page number.

A STORE with status TOO_LARGE or NO_SECTOR returns every sector it took to
the free stack before its response leaves. Its count and length report the
whole code of the page.

A STORE with an error response to any of its transactions reports
BUS_ERROR. A page over the limit reports NO_SECTOR when the supply runs out
before its code passes the limit, and TOO_LARGE otherwise.

A write answered with an error may or may not have reached DRAM, since the
memory controller can carry out a write with partial strobes as a
read-modify-write. No sector whose owner depends on such a write goes back
to the free stack. Those sectors are lost until the next INIT, and the LOST
register counts them. A bus error has the following effect on each
command, and ERROR bits 7 and 8 show it in every case:

========= ===============================================================
Command   Effect of BUS_ERROR
========= ===============================================================
STORE     After a failed sector write, link write or STT read the STT
          entry is not written, and the sectors the STORE took are
          returned to the free stack before the response. After a failed
          STT write the entry in DRAM holds either the old or the new
          entry. Neither the new chain nor the old chain of an
          overwritten page is returned, and both count as lost. The
          page's translation cache line is invalidated, so the next
          command on the page reads the entry in DRAM, and every LOAD
          returns the page that entry names until the page is written
          again. When the old chain of an overwritten page is returned
          and one of its link reads fails, the STORE reports BUS_ERROR,
          its new entry stays written, and the sectors that follow the
          failed link count as lost. Count and length report the page's
          code.
LOAD      The page's 128 beats still leave. After a failed STT read they
          are zero, and count and length are zero. After a failed link
          read the last sector read before it stands in for the rest of
          the chain, and count and length are those of the entry.
          Otherwise a sector's beats are decoded from the data as
          returned.
FREE      After a failed STT read nothing is written or returned. After a
          failed link read the walk stops, the entry is still cleared, and
          the sectors that follow the failed link count as lost. After a
          failed STT clear no sector of the chain is returned, and the
          whole chain counts as lost. The page's translation cache line
          is invalidated in every case.
========= ===============================================================

A read answered with an error fills neither cache. The translation cache
is not filled after a failed STT read, and the link cache is not filled
after a failed link read, so the next command that needs the entry or the
link reads it from DRAM again.

Compressed format
-----------------

A page is 128 groups, one group per beat. A group holds the eight 32-bit
words of a beat, word 0 being bits 31:0 of the beat. Each word gets a 2-bit
code:

==== ============= ============================== ==============
Code Class         Condition                      Payload
==== ============= ============================== ==============
0    zero          word is 0                      none
1    full match    word equals a dictionary entry index (4 bits)
2    partial match bits 31:8 equal an entry's     index (4 bits), then
                                                  bits 7:0 (8 bits)
3    raw           otherwise                      word (32 bits)
==== ============= ============================== ==============

A zero word gets code 0, even when the dictionary holds a zero entry. A
full match is taken before a partial match, and among matching entries the
lowest index wins. Every word of a group is compared with the dictionary as
it stood before the group. The raw and partial-match words of the group are
then shifted in, in word order, so that the last such word of the group
holds index 0 and the older entries move up by the number of words shifted
in; entries pushed past index 15 are lost. The dictionary is cleared to
zero at the start of every page.

A group is its 16-bit code vector (word *i*'s code in bits 2i+1:2i) followed
by the payloads in word order, each field least significant bit first. The
groups of a page follow each other without gaps. Bit 0 of the first code
word is the first bit of the page's code. The code is padded with zeros to a
whole 256-bit word. The length is the padded code in bytes. The sector count
is the length rounded up to 512 bytes, divided by 512. A group is 16 to 272
bits long, so a page's code is at most 4352 bytes.

DRAM tables
-----------

The tables lie in four regions whose bases are set in the registers. All
addresses are byte addresses on the 40-bit AXI4 bus.

============ ========================= ====================== ==============
Region       Entry                     Address                Alignment
============ ========================= ====================== ==============
STT          64 bits a page            STT_BASE + 8 x page    32 bytes
link table   32 bits a sector          LINK_BASE + 4 x sector 32 bytes
sector area  512 bytes a sector        SECTOR_BASE + 512 x s  512 bytes
spill area   32 bits a pointer         SPILL_BASE + 4 x index 32 bytes
============ ========================= ====================== ==============

An STT entry is laid out as follows.

======= ========= ===============================================
Bits    Field     Meaning
======= ========= ===============================================
27:0    head      first sector of the chain
31:28   count     sectors in the chain, 1 to 8
47:32   length    code length in bytes
62:48   reserved  written as zero, ignored on read
63      valid     the page is stored
======= ========= ===============================================

A STORE writes the entry with valid set, and a FREE writes all 64 bits as
zero. A walk takes a count of 0 as 1 and a count above 8 as 8. A link entry
holds the next sector of the chain in bits 27:0, and bits 31:28 are written
as zero. The last sector of a chain has no link written. STT and link lines
are read as single 32-byte beats and written as single beats with byte
strobes, so that a write changes only its own entry.

The spill area is a stack of 32-byte lines of eight pointers each, line *n*
at SPILL_BASE + 32 x *n*, pointer *i* of the line in bits 32i+27:32i with
the bits above it zero. The free stack writes and reads a whole line with
every strobe set, and the next line moves only after that write is
answered. A bus error on a spill line is seen only in ERROR bits 7 and 8
and in LOST. A line whose write is answered with an error is never read
back, and a fill whose read is answered with an error is dropped, so the
line's eight pointers count as lost in both cases. Sectors are
read and written as 16-beat bursts, and the last sector of a page is padded
with zero beats. The slice never writes outside the four regions. The STT
must span 8 x PAGE_COUNT bytes, the link table and the spill area 4 x
SECTOR_COUNT bytes each, and the sector area 512 x SECTOR_COUNT bytes.

Software prepares the tables by clearing the STT region to zero before it
starts INIT. The link table, the sector area and the spill area need no
preparation: sectors that were never handed out come from a counter that
runs from 0 to SECTOR_COUNT - 1.

Registers
---------

Registers are 32 bits wide at byte addresses on the AXI4-Lite port. A read
of an address outside the table (0x00C and 0x06C to 0xFFC), or of an
unaligned address, returns zero with SLVERR, and a write there is ignored
with SLVERR. Every other access responds OKAY. Writes honour ``wstrb``.
Fields in bits 7:0 of a register change only with ``wstrb[0]`` set, and the
base and count registers merge the written bytes with their old contents.
Read-only fields and bits that read as zero ignore writes.

======= ============== ==== ======= ==========================================
Offset  Register       Type Reset   Fields
======= ============== ==== ======= ==========================================
0x000   CTRL           rw   0       0: ENABLE; 1: INIT (write 1 to request,
                                    reads 1 until INIT has finished; a write
                                    of 0 has no effect)
0x004   STATUS         ro   0x2     0: READY (tables initialized); 1: IDLE
                                    (every issued command has its response
                                    queued for ``rsp``); 2: SWEEP (cache
                                    sweep in progress)
0x008   ERROR          w1c  0       8:0 sticky error bits, see below
0x010   STT_BASE_LO    rw   0       31:5 base bits 31:5; 4:0 read as zero
0x014   STT_BASE_HI    rw   0       7:0 base bits 39:32
0x018   LINK_BASE_LO   rw   0       31:5 base bits 31:5; 4:0 read as zero
0x01C   LINK_BASE_HI   rw   0       7:0 base bits 39:32
0x020   SECTOR_BASE_LO rw   0       31:9 base bits 31:9; 8:0 read as zero
0x024   SECTOR_BASE_HI rw   0       7:0 base bits 39:32
0x028   SPILL_BASE_LO  rw   0       31:5 base bits 31:5; 4:0 read as zero
0x02C   SPILL_BASE_HI  rw   0       7:0 base bits 39:32
0x030   PAGE_COUNT     rw   0       31:0 pages in the STT
0x034   SECTOR_COUNT   rw   0       27:0 sectors in the sector area
0x038   SECTOR_LIMIT   rw   8       3:0 most sectors a page may take, 1 to 8;
                                    a write whose bits 3:0 hold another
                                    value leaves the field unchanged; bits
                                    31:4 read as zero and ignore writes
0x03C   POLICY         rw   0x42    1:0 rank of a fill by STORE (2); 3:2 rank
                                    of a fill by LOAD (0); 5:4 rank of a hit
                                    by LOAD (0); 7:6 rank of a hit by STORE (1)
0x040   STORES         ro   0       STORE responses
0x044   LOADS          ro   0       LOAD responses
0x048   FREES          ro   0       FREE responses
0x04C   ERRORS         ro   0       responses with a status other than OK
0x050   TEC_HITS       ro   0       translation cache lookups that hit
0x054   TEC_MISSES     ro   0       translation cache lookups that missed
0x058   LINK_HITS      ro   0       link cache lookups that hit
0x05C   LINK_MISSES    ro   0       link cache lookups that missed
0x060   FREE_LEVEL     ro   0       free pointers held on chip and spilled
0x064   FRESH_NEXT     ro   0       27:0 next sector of the fresh-sector
                                    counter
0x068   LOST           ro   0       27:0 sectors lost to error responses
                                    since the last INIT
======= ============== ==== ======= ==========================================

The translation cache has four ways a set, and a line's rank runs from 0,
kept longest, to 3, replaced first. A FREE that hits moves the line to rank
3 and invalidates it, and so does a STORE whose STT write is answered with
an error. The reset values of CTRL and the configuration
registers are loaded by the register reset.

The counters are 32 bits and wrap. The response counters (STORES to ERRORS)
count responses as they are transferred on ``rsp``, and a response with an
unknown opcode counts in ERRORS only. The counters, the ERROR bits, the
STATUS fields, FREE_LEVEL, FRESH_NEXT and LOST are held in the core domain
and cleared by the core reset, which leaves STATUS at 0x2 and then at 0x6 for
the sweep that follows the release. A register reset clears READY and
changes nothing else of them. A write to any other offset,
read-only fields included, has no effect on them.

LOST adds the sectors of each chain or spill line that an error response
keeps off the free stack (see the bus-error table), once each, when the
command that lost them completes or the line's response arrives. INIT and
the core reset clear it. It is 28 bits wide and wraps. After a failed STT
write both chains are counted, although the entry in DRAM still names one
of them, and a later FREE of that page returns that chain as usual without
lowering LOST. LOST is therefore an upper bound of the sectors lost, and
FRESH_NEXT minus FREE_LEVEL is at most the sectors named by valid STT
entries plus LOST. The two are equal while no STT write has been answered
with an error since INIT, since a failed spill line, fill or link read
counts exactly the sectors it keeps off the stack.

ERROR bits, each set by the event and cleared by writing 1:

==== ============ ==============================================
Bit  Name         Set by
==== ============ ==============================================
0    TOO_LARGE    a response with status TOO_LARGE
1    RANGE        a response with status RANGE
2    ABSENT       a response with status ABSENT
3    NO_SECTOR    a response with status NO_SECTOR
4    BUS_ERROR    a response with status BUS_ERROR
5    INVALID      a response with status INVALID
6    FRAMING      ``pgi_last`` high on a beat other than beat 127 of a
                  page, or low on beat 127
7    SLVERR       an AXI4 response of SLVERR on R or B
8    DECERR       an AXI4 response of DECERR on R or B
==== ============ ==============================================

Bits 0 to 5 are set when the response is transferred on ``rsp``. Bits 7 and
8 are set by any R beat or B response with that code, those of the free
stack's spill lines included, whether or not a command reports BUS_ERROR.
Bits 7:0 are cleared only with ``wstrb[0]`` set and bit 8 only with
``wstrb[1]`` set. An event in the core cycle in which a clear takes effect
leaves its bit set. A framing error does not change how beats are counted: a
page is always 128 beats.

Start-up and INIT
-----------------

The slice accepts commands only when ENABLE is 1, the tables are
initialized (STATUS.READY) and no cache sweep is running. Software starts
the slice as follows:

1. Write the four bases, PAGE_COUNT, SECTOR_COUNT, SECTOR_LIMIT and POLICY.
2. Clear the STT region in DRAM.
3. Write CTRL.INIT to 1 and wait until it reads 0. STATUS.READY is then 1.
4. Write CTRL.ENABLE to 1.

Once CTRL.INIT is 1, no further command is issued. INIT starts when
STATUS.IDLE is 1 and no sweep is running. A command's tag stays in use
until its response has moved into the two-entry ``rsp`` buffer, so a host
that stops taking responses also holds back IDLE and the start of INIT.
At the start INIT clears READY, copies the configuration registers into
the core domain, empties the free stack, the spill area's
count, the fresh-sector counter and LOST, and sweeps the translation cache
and the link cache (256 cycles). INIT ends only after the free stack's
spill write in flight, if any, has been answered, and otherwise sweeps
another 256 cycles. The answer is then ignored, so nothing of the old
contents reaches the new ones. INIT then sets READY, and CTRL.INIT reads 0.
``cmd_ready`` is low from the start until READY is set. The core uses only
its copies, which are loaded at the start of INIT and during a core reset,
so a change to a configuration register takes effect at the next INIT, and
INIT is required whenever a region, a count, the limit or the policy
changes. ENABLE is not copied: while it is 0 no command is accepted, and
commands already accepted are issued and finish.

To initialize a running slice again, software first stops the traffic
that could still write the old tables:

1. Write CTRL.ENABLE to 0, and keep taking responses and ``pgo`` beats and
   supplying the pages of accepted STOREs.
2. Wait until every command accepted on ``cmd`` has had its response
   transferred on ``rsp``. STATUS.IDLE alone does not show this. A read of
   STATUS whose address is taken after the B response of step 1 finds
   every accepted command issued, with one exception: a command that waits
   in the input buffer for an earlier command on the same page is issued
   in one of the two cycles after that command's tag is freed. It waits in
   the first only while the translation cache is not ready, as when the
   cache still writes the fill of the STORE that has just retired. If no
   other tag is in use, IDLE can read 1 in the one or two cycles after that
   command's tag is freed.
3. Clear the STT region, write CTRL.INIT to 1 and wait until it reads 0.
4. Write CTRL.ENABLE to 1.

A command accepted before step 3 that was still to be issued could
otherwise write its entry into the cleared STT after the clear. The old
spill area must stay reserved for the slice until CTRL.INIT reads 0,
because a spill write that the AXI4 master has taken still goes there.

READY is cleared by a core reset and by a register reset, because after
either the tables in DRAM and the core's state no longer agree. Software
clears the STT region and runs INIT again after either reset, before it
sets ENABLE. This holds after a core reset too when CTRL.INIT was 1 at its
release. That INIT runs on the reset's sweep with no clear of the STT
before it, so an entry written by a STORE that the reset cut can name a
sector that the fresh-sector counter hands out again. Software writes
CTRL.INIT again once that INIT reads 0, with the STT cleared in between.

After a register reset alone the commands in flight and those already
accepted still finish, and a STORE among them still writes its STT entry.
Software therefore keeps taking responses and ``pgo`` beats and supplying
the pages of accepted STOREs until every command accepted on ``cmd`` has
had its response transferred on ``rsp``, as in step 2 above. Only then
does it clear the STT region, write the configuration registers again and
run INIT. An entry written after the clear would name sectors that the
fresh-sector counter hands out again after INIT, and a later LOAD of that
page would return another page's data.

Clocks and resets
-----------------

``clk_reg`` runs at half the rate of ``clk``. Its rising edges coincide
with every other rising edge of ``clk``, and ``reg_clk_phase`` is high in
exactly the core cycles that end on a rising edge of ``clk_reg``. The
register domain samples the AXI4-Lite inputs only at ``clk_reg`` edges. The
port's master must either qualify its transfers by ``reg_clk_phase`` (drive
a change after a core cycle in which it is high, and sample the outputs at
the end of such a cycle) or be clocked by a clock aligned to it. In scan
mode the gate is held open and ``reg_clk_phase`` is not meaningful.

Both resets are asserted asynchronously and released through
synchronizers, and ``clk`` must run while either is low. ``core_rst_n`` must
be held low for at least 4 cycles of ``clk`` and ``reg_rst_n`` for at least
10. At power-up and after a scan test both are asserted, and ``core_rst_n``
rises at least 9 cycles of ``clk`` after ``reg_rst_n`` falls, so that the
core's copy of the configuration leaves reset holding the registers' reset
values. These cycles count from the later of the pin's fall and the first
functional ``clk`` edge: the first edge of ``clk`` at power-up, or the
first edge with ``scan_mode`` low after a scan test. At other times the two
resets may overlap in any order, and the INIT that follows a core reset
reloads the copy.

Edges below are counted from the first rising edge of ``clk`` after the pin
changes, which is edge 1, and a change that misses the synchronizer's setup
time is seen one edge later. No port accepts a transfer while the logic
behind it is in reset. ``cmd_ready``, ``pgi_ready``, ``rsp_valid``,
``pgo_valid``, ``m_axi_*valid``, ``m_axi_rready`` and ``m_axi_bready`` are
low from the third ``clk`` edge after ``core_rst_n`` falls until the end of
the reset. The ``s_axil_*ready`` and ``s_axil_*valid`` outputs are low from
the first ``clk_reg`` edge after the second ``clk`` edge after ``reg_rst_n``
falls (the third or the fourth ``clk`` edge, by phase) until the eleventh
``clk`` edge after it rises, and the first transfer can complete on the
thirteenth. They clear one ``clk_reg`` edge before the register domain loads
its reset values, so no transfer completes on an edge that loads them.

A register reset holds the register clock gate open, so ``clk_reg`` rises
on every ``clk`` edge from the eighth after ``reg_rst_n`` falls to the
seventh after it rises, and ``reg_clk_phase`` is high in every cycle of
that time. It is low for the first time after the seventh edge after the
rise, and from then on ``clk_reg`` rises on every other edge, the ninth
being the first. A master clocked or qualified by ``reg_clk_phase`` starts
no transfer after a register reset until ``reg_clk_phase`` has been low
once. The phase after the reset is set by the edge at which the slice's
synchronizer sees the rise, so slices that share ``reg_rst_n`` share a
phase only if its rise meets the setup time at ``clk``. A core reset does
not touch the register clock.

================ ========================================================
Reset            Effect
================ ========================================================
core alone       Commands, responses and page beats in flight are lost,
                 and the AXI4 master drops its outstanding transactions,
                 so the memory controller is reset with it, as AXI4
                 requires. The core's copy of the configuration is
                 reloaded from the registers while the reset lasts. The
                 caches are swept for 256 cycles after the release.
                 READY is cleared. The registers keep their values, and
                 the register clock keeps its phase. The register port
                 stays open. If CTRL.INIT is 1 at the release, whether
                 written during the reset or left by an INIT that the
                 reset cut, the INIT starts in the first cycle after the
                 release, and the sweep that the release starts is its
                 sweep. A write to ERROR during the reset has no effect,
                 since the reset holds the bits clear.
register alone   The registers return to their reset values, so ENABLE
                 becomes 0 and no new command is accepted. READY is
                 cleared. Commands in flight, and those already accepted,
                 finish on the core's copies of the configuration. A
                 write received in full before the port's outputs clear
                 takes effect until the reset values replace it, and
                 every other transfer in flight is lost without a
                 response, so the port's master is reset with
                 ``reg_rst_n``. An INIT that is running when the register
                 domain enters reset runs its sweep to the end without
                 setting READY, and an INIT that was requested and not yet
                 started never starts, since the reset clears CTRL.INIT.
both together    Both of the above. The core's copy of the configuration
                 holds either the old values or the reset values until
                 the next INIT.
================ ========================================================

A transfer on any port in the first cycle after a reset ends is accepted
normally once the port's ready is high.

Ordering
--------

The rules below fix the outcome wherever requests can meet on one page, one
translation cache set, one STT or link line, one sector, the spill area,
the free stack or a register.

=================================== ==========================================
Requests that meet                  Outcome
=================================== ==========================================
two commands on one page            The later one is not issued until the
                                    earlier one has completed and its
                                    response is queued for ``rsp``, so they
                                    take effect in command order. The
                                    commands behind it wait with it.
FREE and LOAD of one page           As for any two commands on one page. A
                                    LOAD after a FREE, with no STORE of the
                                    page between, ends with ABSENT, and a
                                    FREE after a LOAD starts after the
                                    LOAD's last beat has been transferred.
commands on different pages in one  Independent. The cache's ranks reflect
cache set                           the order in which their lookups and
                                    fills reach the cache, which is free.
commands on pages sharing an STT    Independent, since a write changes only
line                                its own entry by byte strobes. A read of
                                    the line waits for every write
                                    requested before the read to receive
                                    its B response.
a table read and a write to the     The AXI4 master does not grant a read
same line                           of an STT, link or spill line while a
                                    write to that line is requested or
                                    waiting for its B response, so the read
                                    returns the written data. A read
                                    already waiting in the AR output buffer
                                    can reach the pins after the address of
                                    a later write to its line, and such a
                                    write never changes the entry that the
                                    read is for. The slice issues no write
                                    to an entry whose read is still
                                    outstanding, so a write is never held
                                    behind a read.
a sector and its link line          A sector is returned to the free stack
                                    only after every read and write of its
                                    data and link by the returning command
                                    has completed on AXI4 (reads returned,
                                    writes acknowledged), and after the
                                    link cache has taken the fill of its
                                    link.
STORE and the free stack            Which free sector a STORE receives is
                                    free. A STORE that finds the supply empty
                                    waits while an earlier FREE or an
                                    earlier STORE has not completed, since
                                    either can still return sectors, and
                                    takes them as they arrive. It ends with
                                    NO_SECTOR only when the supply is empty
                                    and no such command is left. It does not
                                    wait for earlier LOADs. Sectors returned
                                    by later commands can be taken too, so
                                    where a later FREE runs alongside,
                                    either outcome is correct.
spill and fill                      The spill area is a stack of lines, and
                                    a fill reads the line spilled last. The
                                    free stack moves one line at a time: a
                                    spill write is answered before the next
                                    spill or fill starts, and a fill's data
                                    has returned before the next one.
a command and INIT                  A command accepted before the
                                    ``clk_reg`` edge at which the write of
                                    CTRL.INIT loads (the edge that raises
                                    its ``s_axil_bvalid``) can be issued on
                                    the old configuration. One accepted at
                                    that edge or later is issued after
                                    INIT. Commands issued before CTRL.INIT
                                    reads 1 complete on the old
                                    configuration, and their responses
                                    leave normally. Until INIT starts,
                                    ``cmd_ready`` can stay high, and up to
                                    two commands are accepted. They are
                                    issued after INIT, against the new
                                    PAGE_COUNT and on the new copies.
                                    Page beats already taken on ``pgi``
                                    belong to the next STOREs in order,
                                    whatever INIT does.
INIT and the spill area             A spill write that the free stack has
                                    not yet handed to the AXI4 master when
                                    INIT starts is dropped, and a fill read
                                    already issued completes with its data
                                    dropped. A spill write that the master
                                    has taken still goes to the old spill
                                    area, and INIT ends only after its
                                    response, which changes neither LOST nor
                                    the new stack. Release 1.0 did not wait
                                    for it.
a register write during traffic     A write to a configuration register
                                    changes nothing in the core until the
                                    next INIT or core reset. ENABLE written
                                    0 lowers ``cmd_ready`` one core cycle
                                    after the register changes, so one more
                                    command can be accepted. Reads of
                                    STATUS, ERROR and the counters return
                                    the core's value at the ``clk_reg`` edge
                                    that samples it.
ERROR clear and an error event      The event wins: a bit whose event falls
                                    in the core cycle of the clear stays
                                    set.
CTRL.INIT and a running INIT        A write of 1 while INIT reads 1 starts
                                    no second INIT, and the same holds for a
                                    write in the ``clk_reg`` cycle in which
                                    the running INIT finishes. Software
                                    that changed the configuration during
                                    an INIT writes INIT again after it
                                    reads 0.
overwrite of a stored page          The new entry is written and answered
                                    OKAY first, then the translation cache
                                    is filled, then the old chain is
                                    returned, and then the STORE responds.
                                    After an error response to the new
                                    entry's write neither chain is returned.
FREE and its STT clear              A FREE that hits invalidates the page's
                                    cache line at its lookup. It returns its
                                    sectors only after the clear is answered
                                    OKAY, each once its link has been read.
                                    The clear is a single-beat write, which
                                    can wait behind a STORE's sector burst
                                    that waits for page data. Release 1.0
                                    returned sectors before the answer.
responses                           In command order, a STORE waiting for
                                    store room included.
LOAD data                           In LOAD command order; a page's beats may
                                    leave before the responses of earlier
                                    commands.
=================================== ==========================================
