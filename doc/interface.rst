Drumlin-CPS interface
=====================

The slice ``cps`` is seen from outside through four clocked ports on the
north edge (commands, responses, page input, page output), an AXI4 master
on the south edge, an AXI4-Lite register slave on the west edge and the scan
controls. Every port except ``s_axil_*`` is timed on ``clk``. The register
port is timed on ``clk_reg``, which is ``clk`` with every other pulse removed
(see the clocks section).

Ports
-----

================== ===== ====== ====================================================
Port               Dir   Width  Function
================== ===== ====== ====================================================
clk                in    1      core clock, 850 MHz
core_rst_n         in    1      core reset, asynchronous assertion, active low
reg_rst_n          in    1      register reset, asynchronous assertion, active low
cmd_valid          in    1      command valid
cmd_ready          out   1      command ready
cmd_data           in    96     command word
rsp_valid          out   1      response valid
rsp_ready          in    1      response ready
rsp_data           out   64     response word
pgi_valid          in    1      page input beat valid
pgi_ready          out   1      page input beat ready
pgi_data           in    256    page input beat, word 0 in bits 31:0
pgi_last           in    1      last beat of a page (beat 127)
pgo_valid          out   1      page output beat valid
pgo_ready          in    1      page output beat ready
pgo_data           out   256    page output beat, word 0 in bits 31:0
pgo_last           out   1      last beat of a page (beat 127)
m_axi_aw*          out   \-     AXI4 write address: id[3:0], addr[39:0], len[7:0],
                                size[2:0], burst[1:0], valid; ready in
m_axi_w*           out   \-     AXI4 write data: data[255:0], strb[31:0], last,
                                valid; ready in
m_axi_b*           in    \-     AXI4 write response: id[3:0], resp[1:0], valid;
                                ready out
m_axi_ar*          out   \-     AXI4 read address: id[3:0], addr[39:0], len[7:0],
                                size[2:0], burst[1:0], valid; ready in
m_axi_r*           in    \-     AXI4 read data: id[3:0], data[255:0], resp[1:0],
                                last, valid; ready out
s_axil_aw*         in    \-     AXI4-Lite write address: addr[11:0], valid; ready out
s_axil_w*          in    \-     AXI4-Lite write data: data[31:0], strb[3:0], valid;
                                ready out
s_axil_b*          out   \-     AXI4-Lite write response: resp[1:0], valid; ready in
s_axil_ar*         in    \-     AXI4-Lite read address: addr[11:0], valid; ready out
s_axil_r*          out   \-     AXI4-Lite read data: data[31:0], resp[1:0], valid;
                                ready in
reg_clk_phase      out   1      high in every core cycle that ends on a clk_reg
                                rising edge, low in every other
scan_en            in    1      scan shift enable
scan_mode          in    1      scan mode, holds the register clock gate open
scan_in            in    8      scan chain inputs
scan_out           out   8      scan chain outputs
================== ===== ====== ====================================================

Every valid/ready pair follows the AXI4 rule: a transfer happens in a cycle
in which both are high, and a valid that has been raised stays high, with
its data unchanged, until the transfer. Every output is driven from a
flip-flop next to its pin, and every input is registered once before it
reaches logic.

The slice issues bursts of the INCR type only (``awburst`` and ``arburst``
are 2'b01), always with ``awsize`` and ``arsize`` of 3'b101 (32 bytes).
``m_axi_rready`` and ``m_axi_bready`` are high in every cycle outside the
core reset, because the slice reserves room for all read data before it
issues a read.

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
status, and the beats of a refused STORE are read and dropped. The page can
arrive before, with or after its command. No other command uses ``pgi``.

LOAD returns the page on the page output port, 128 beats, when its status is
OK or BUS_ERROR. A LOAD with any other status returns no beats. Pages leave
in the order of their LOAD commands.

FREE releases the page's sectors and removes its table entry.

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
                    up to 9; LOAD and FREE: sectors of the stored page)
39:24     length    length of the page's code in bytes, a multiple of 32
63:40     reserved  zero
========= ========= =====================================================

For a command with status RANGE or INVALID, count and length are zero. For
LOAD and FREE with status ABSENT, count and length are zero.

Status codes
------------

====== ============ ===================================================
Code   Name         Meaning
====== ============ ===================================================
0      OK           done
1      TOO_LARGE    STORE whose code needs more sectors than SECTOR_LIMIT;
                    the table is unchanged
2      RANGE        page number at or above PAGE_COUNT
3      ABSENT       LOAD or FREE of a page that has no valid entry
4      NO_SECTOR    STORE that found no free sector; the table is unchanged
5      BUS_ERROR    an AXI4 response of SLVERR or DECERR during the command
6      INVALID      unknown opcode, or a reserved bit set
====== ============ ===================================================

A STORE with status TOO_LARGE or NO_SECTOR returns every sector it took to
the free stack before its response leaves. Its count and length report the
whole code of the page.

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

A full match is taken before a partial match, and among matching entries the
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

A link entry holds the next sector of the chain in bits 27:0, and bits 31:28
are written as zero. The last sector of a chain has no link written. Table
lines (STT, link and spill) are read as single 32-byte beats and written as
single beats with byte strobes, so that a write changes only its own entry.
Sectors are read and written as 16-beat bursts, and the last sector of a
page is padded with zero beats. The slice never writes outside the four
regions. The STT must span 8 x PAGE_COUNT bytes, the link table and the
spill area 4 x SECTOR_COUNT bytes each, and the sector area 512 x
SECTOR_COUNT bytes.

Software prepares the tables by clearing the STT region to zero before it
starts INIT. The link table, the sector area and the spill area need no
preparation: sectors that were never handed out come from a counter that
runs from 0 to SECTOR_COUNT - 1.

Registers
---------

Registers are 32 bits wide at byte addresses on the AXI4-Lite port. A read
of an address outside the table, or of an unaligned address, returns zero
with SLVERR, and a write there is ignored with SLVERR. Writes honour
``wstrb``. Read-only fields ignore writes.

======= ============== ==== ======= ==========================================
Offset  Register       Type Reset   Fields
======= ============== ==== ======= ==========================================
0x000   CTRL           rw   0       0: ENABLE; 1: INIT (write 1 to start,
                                    reads 1 until INIT has finished; up to
                                    two spill writes queued before the start
                                    still go to the old spill area)
0x004   STATUS         ro   \-      0: READY (tables initialized); 1: IDLE
                                    (no command in flight); 2: SWEEP
                                    (cache sweep in progress)
0x008   ERROR          w1c  0       sticky error bits, see below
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
                                    a write of another value is ignored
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
0x064   FRESH_NEXT     ro   0       next sector of the fresh-sector counter
======= ============== ==== ======= ==========================================

The counters are 32 bits and wrap. They, the ERROR bits and the STATUS
fields are held in the core domain and cleared by the core reset. A
write to any other offset, read-only fields included, has no effect on
them.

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

A framing error does not change how beats are counted: a page is always 128
beats.

Start-up and INIT
-----------------

The slice accepts commands only when ENABLE is 1, the tables are
initialized (STATUS.READY) and no cache sweep is running. Software starts
the slice as follows:

1. Write the four bases, PAGE_COUNT, SECTOR_COUNT, SECTOR_LIMIT and POLICY.
2. Clear the STT region in DRAM.
3. Write CTRL.INIT to 1 and wait until it reads 0. STATUS.READY is then 1.
4. Write CTRL.ENABLE to 1.

INIT waits until no command is in flight, copies the configuration
registers into the core domain, sweeps the translation cache and the link
cache (256 cycles), empties the free stack, the spill area's count and the
fresh-sector counter, and then sets READY. While INIT runs ``cmd_ready`` is
low. The core uses only its copies, so a change to a configuration register
takes effect at the next INIT, and INIT is required whenever a region, a
count, the limit or the policy changes. ENABLE is not copied: while it is 0
no command is accepted, and commands already accepted finish.

READY is cleared by a core reset and by a register reset, because after
either the tables in DRAM and the core's state no longer agree. Software
initializes the tables and runs INIT again after either reset.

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

No port accepts a transfer while the logic behind it is in reset.
``cmd_ready``, ``pgi_ready``, ``rsp_valid``, ``pgo_valid``,
``m_axi_*valid``, ``m_axi_rready`` and ``m_axi_bready`` are low from the
third ``clk`` edge after ``core_rst_n`` falls until the end of the reset.
The ``s_axil_*ready`` and ``s_axil_*valid`` outputs are low from the fourth
``clk`` edge after ``reg_rst_n`` falls until the eleventh after it rises,
and the first transfer can complete on the thirteenth. They clear one
``clk_reg`` edge before the register domain loads its reset values, so no
transfer completes on an edge that loads them.

A register reset holds the register clock gate open, so ``clk_reg`` rises
on every ``clk`` edge from the eighth after ``reg_rst_n`` falls to the
seventh after it rises, and ``reg_clk_phase`` is high in every cycle of
that time. It is low for the first time after the seventh edge after the
rise, and from then on ``clk_reg`` rises on every other edge. A master
clocked or qualified by ``reg_clk_phase`` starts no transfer after a
register reset until ``reg_clk_phase`` has been low once. The phase after
the reset is set by the edge at which the slice's synchronizer sees the
rise, so slices that share ``reg_rst_n`` share a phase only if its rise
meets the setup time at ``clk``. Edges are counted from the first rising
edge of ``clk`` after the pin changes, and a change that misses the
synchronizer's setup time is seen one edge later.

================ ========================================================
Reset            Effect
================ ========================================================
core alone       Commands, responses and page beats in flight are lost,
                 and the AXI4 master drops its outstanding transactions,
                 so the memory controller is reset with it, as AXI4
                 requires. The caches are swept for 256 cycles after the
                 release. READY is cleared. The registers keep their
                 values, and the register clock keeps its phase. The
                 register port stays open. A write of CTRL.INIT during
                 the reset is kept, and the INIT starts once the sweep
                 has ended. A write to ERROR during the reset has no
                 effect, since the reset holds the bits clear.
register alone   The registers return to their reset values, so ENABLE
                 becomes 0 and no new command is accepted. READY is
                 cleared. Commands in flight finish on the core's copies of
                 the configuration. A write received in full before the
                 port's outputs clear takes effect until the reset values
                 replace it, and every other transfer in flight is lost
                 without a response, so the port's master is reset with
                 ``reg_rst_n``. An INIT that is running when the register
                 domain enters reset runs its sweep to the end without
                 setting READY, and CTRL.INIT, cleared by the reset, does
                 not start it again.
both together    Both of the above. The core's copy of the configuration
                 holds either the old values or the reset values until
                 the next INIT.
================ ========================================================

A transfer on any port in the first cycle after a reset ends is accepted
normally once the port's ready is high.

Ordering
--------

The rules below fix the outcome wherever requests can meet on one page, one
translation cache set, one STT or link line, one sector, or the free stack.

=================================== ==========================================
Requests that meet                  Outcome
=================================== ==========================================
two commands on one page            The later one waits until the earlier one
                                    has responded, so they take effect in
                                    command order.
commands on different pages in one  Independent; the cache's ranks reflect the
cache set                           order in which their lookups and fills
                                    reach the cache, which is free.
commands on pages sharing an STT    Independent, since a write changes only
line                                its own entry by byte strobes; a read of
                                    the line waits for every earlier write to
                                    it to receive its B response.
a sector and its link line          A sector is returned to the free stack
                                    only after every read and write of its
                                    data and link by the returning command
                                    has completed on AXI4 (reads returned,
                                    writes acknowledged).
STORE and the free stack            Which free sector a STORE receives is
                                    free. A STORE that finds the supply empty
                                    waits until every earlier command has
                                    responded, then takes a sector if one has
                                    been returned, and otherwise ends with
                                    NO_SECTOR. Sectors returned by later
                                    commands can be taken too, so where a
                                    later FREE runs alongside, either outcome
                                    is correct.
responses                           In command order.
LOAD data                           In LOAD command order; a page's beats may
                                    leave before the responses of earlier
                                    commands.
overwrite of a stored page          The new entry is written and acknowledged
                                    first, then the old chain is returned, and
                                    then the STORE responds.
=================================== ==========================================
