Design review
=============

Each fault below was shown on a worked case against the plan, before the
design work that it affects, and the plan was changed as the fix column
says. The covering runs are runs of the testbench (``test=NAME``) and the
protocol models of ``make model``, whose variants are described in the
protocol models document.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A LOAD of a six-sector page whose entry and links are in neither
       cache walks its chain by dependent DRAM reads of about 41 cycles
       each. With one walk at a time a page takes at least 205 cycles
       against 128, FREE and overwrite walks add to that, and a workload
       that reloads recent pages does not show it.
     - high
     - The load engine keeps four walks in flight, taken ahead from the
       command queue, each with one link read outstanding. Sector reads
       follow in command order.
     - test=workload, with cold pages loaded and freed
   * - 2
     - The free stack's top held eight pointers but spilled only above
       twelve, so the second FREE of a long chain found no room. It then
       waits for ever or drops sectors, and every later command waits
       behind it.
     - high
     - Sixteen top entries, refilled at four or fewer and spilled above
       twelve, and a ready signal on each push port.
     - test=spill
   * - 3
     - The cache SRAMs have one port and no write mask. A lookup started
       two cycles after another reads the set in the cycle of the first
       one's write and loses its fill or invalidation, and a fill that
       writes the whole data line from an earlier copy puts back another
       way's old entry.
     - high
     - No operation starts in the cycle after a start or in a cycle with a
       write. An operation on the set of the one two cycles ahead takes
       that operation's new tag and data lines.
     - cps_tec_pipeline, test=order
   * - 4
     - The rank rule only moved ways toward LRU. A STORE hit from rank 0
       to 1, a FREE to rank 3 or a STORE fill at rank 2 left two ways at
       one rank or a rank of 4, so the victim search found two ways or
       none.
     - medium
     - A way that moves toward LRU pulls the ways it passes one step
       toward MRU. An assertion holds every written line to a permutation.
     - cps_tec_pipeline, test=policy
   * - 5
     - An eight-sector page needs 128 sector beats, up to 7 link beats and
       1 STT beat on the one AXI4 port, so it cannot stream in 128 cycles.
       A workload of six-sector pages hides this.
     - medium
     - None in the design, since the port's bandwidth sets the bound. The
       specification states it (about 136 cycles), and the workload
       measures eight-sector pages on their own.
     - test=workload, figure full_page_cycles
   * - 6
     - A group of up to 272 bits that starts beyond bit 224 of a word
       reaches, with the next code vector, into a third word. A 512-bit
       window does not hold it, so the group loop cannot form the next
       offset in one cycle.
     - medium
     - A three-word (768-bit) window with one word prefetched, and offsets
       from 0 to 527.
     - test=format, and the loop timed after placement
   * - 7
     - The register reset was synchronized only on clk_reg, whose divider
       it also resets. Held in the closed phase, clk_reg stops and the
       register domain never leaves reset. Held open, clk_reg runs at the
       core rate, and its first period after the release is one core
       cycle.
     - high
     - The divider has its own synchronizer on clk, sets its phase in the
       first cycle of the reset and keeps toggling. reg_clk_phase shows
       the phase. This fix left the phase unknown after a start from X and
       was replaced by the held-open gate of rows 16 to 24.
     - test=reg_reset, test=reset_min
   * - 8
     - Tags, valid bits, ranks and links lie in SRAMs that no reset clears.
       After a core reset, at power-up or in a gate-level run from random
       memory, a stale entry hits, an overwrite returns sectors that the
       fresh-sector counter hands out again, and two pages share sectors.
     - high
     - After a core reset the cache controllers sweep the tag SRAM and the
       link cache for 256 cycles, with cmd_ready low.
     - test=core_reset, test=reset_min
   * - 9
     - A register reset alone during a STORE returns the region bases to
       their reset values, so the rest of its sectors, links and STT entry
       are written outside the slice's regions.
     - high
     - The core keeps its own copy of the configuration, loaded only while
       no command is in flight, and ENABLE resets to 0, which stops new
       commands.
     - test=reg_reset, with every AXI4 write address checked against the
       regions
   * - 10
     - The cell ceiling in the locked limits is 100,000, twice the
       requirement's estimate, so a netlist far above the planned size
       would still pass it.
     - low
     - No change to the lock, which is a ceiling that no synthesis setting
       may break. The specification and the LANES parameter hold the
       planned size of about 50,000 cells.
     - cell count of the first synthesis, recorded in runs/

Review of the reset, staging and allocation changes
---------------------------------------------------

Rows 16 to 24 came from a review of the changed "Clock and reset" section
of the specification by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - After a core reset alone, the free stack and the fresh-sector
       counter start again from empty while the STT in DRAM still lists
       stored pages. Commands accepted before software prepares the tables
       again are given sectors that those pages hold, and overwrite them.
     - high
     - A core reset clears READY, and commands are accepted only while
       READY is set. Software clears the STT and runs INIT, which empties
       the free stack and the fresh-sector counter, before READY is set
       again.
     - test=core_reset, test=both_resets
   * - 12
     - After a register reset alone, software writes the regions again and
       sets ENABLE. ENABLE acts at once, because it is not one of the
       copied fields, and the new regions are then used with the
       translation cache, link cache and free stack of the old ones.
     - high
     - A register reset clears READY. The configuration is copied only by
       INIT, which also sweeps both caches and empties the free stack and
       the fresh-sector counter, and commands are accepted only with both
       ENABLE and READY set.
     - test=reg_reset, test=both_resets
   * - 13
     - A refused STORE returned its sectors while its sector and link
       writes were still unacknowledged. AXI4 orders writes only within
       one ID, so where a later STORE writes a reused sector on another ID
       the stale write can land last, and the refused page's late B
       responses can be counted for the next page.
     - high
     - A refused STORE returns its sectors only after every one of its
       writes has been acknowledged, and the back stage retires pages in
       command order.
     - cps_messages (variant push_before_ack), test=errors
   * - 14
     - A load staging buffer of two 64-word halves, each refilled only
       once it is empty, stalls for about the memory latency of 40 cycles
       at every refill, so a page takes about 142 cycles against 128.
     - high
     - The staging buffer is a 128-word FIFO of two 64x256 SRAMs holding
       the even and the odd words. The sector reader reserves 16 words
       before it issues each sector read, so reads go on while earlier
       words drain.
     - test=workload, figure load_page_cycles
   * - 15
     - A STORE that found the supply empty ended with NO_SECTOR although an
       earlier FREE was still returning enough sectors, so the outcome
       depended on timing rather than on command order.
     - medium
     - A STORE that finds the supply empty waits until every earlier
       command has responded, tries again, and ends with NO_SECTOR only if
       the supply is still empty.
     - cps_messages (variant no_supply_wait), test=order
   * - 16
     - After a register reset the phase of clk_reg is set by the edge at
       which the synchronizer sees the rise, so it can differ from one
       reset to the next and between slices. A master clocked from the
       phase also receives core-rate edges after its own reset has ended.
     - high
     - None in the divider, since reg_clk_phase is the plan's port for the
       phase. The interface and integration notes require the master to
       qualify its transfers by reg_clk_phase or be clocked by a clock
       aligned to it, and to start no transfer after a register reset until
       reg_clk_phase has been low once. They also state when slices share
       a phase.
     - test=reg_reset, test=reset_min, with the bench's master waiting for
       the phase
   * - 17
     - Both pins fall together at run time with the core reset at its
       4-cycle minimum. The core's copy keeps the old configuration or
       takes the reset values depending on the phase, while the registers
       read back their reset values.
     - medium
     - None in the design. Both outcomes are stated, and they are safe
       because a core reset clears READY and the INIT that must follow
       reloads the copy before any command. The order at power-up and after
       a scan test stays.
     - test=both_resets, with two rounds of a 4-cycle core reset, one in
       each phase
   * - 18
     - A write whose handshake completes on the edge that loads the
       register domain's reset values is accepted, then lost without a
       response.
     - medium
     - The port's ready and valid flip-flops are reset by reg_port_reset,
       the input of reg_reset, so they clear at the edge at which reg_reset
       rises, one edge before the first that loads reset values.
     - test=reg_reset, test=reset_min, with the port checked quiet from the
       second clk_reg edge after the fall; make check-reset
   * - 19
     - The first core-rate period started on the edge that loaded the reset
       values, so the paths launched there (the held address's enable, the
       one-cycle pulses to the core) got one core period.
     - medium
     - Five stages in the shift register, so the gate opens only after the
       reset values have been loaded on one half-rate edge and loaded again
       on the next with every input constant. The minimum register reset
       becomes 10 cycles and the power-up order 9.
     - test=reg_reset, test=reset_min, test=both_resets; make check-reset
       on the RTL and the synthesized and placed netlists; the reset paths
       timed on the placement
   * - 20
     - reg_clk_phase, described as a registered copy of the enable, would
       be one cycle late and high in the cycles that start on a clk_reg
       edge.
     - medium
     - The text now says what the RTL does. The flip-flop's input is the
       next value of the enable, so it equals the enable in every cycle.
     - every test of the bench, which checks reg_clk_phase at every clk
       edge, resets included; make check-reset
   * - 21
     - At power-up, or on the return from scan with both pins already low,
       every length counted from the fall is met at once, so the core can
       load its copy before the register domain has been reset.
     - high
     - Both minimums and the power-up order count from the later of the
       pin's fall and the first functional clk edge (scan_mode low).
     - make check-reset from X and random starts; the return from scan is
       not simulated
   * - 22
     - A core reset alone while the port writes CTRL.INIT or ERROR, and an
       INIT started just before a register reset, had no stated outcome,
       and nothing named the path by which reg_reset stops the INIT.
     - medium
     - None in the design, since the register domain is not in reset. An
       INIT written during a core reset is kept and starts in the first
       cycle after the reset, sharing the reset's sweep,
       an ERROR write has no effect, and an INIT running when reg_reset
       rises is marked spoiled in the command unit and sets no READY. The
       interface states each outcome.
     - test=reset_min, with an INIT and an ERROR write cut by each reset in
       every cycle
   * - 23
     - The gate's test enable was named as scan mode in one place and shift
       mode in another, and capture was not covered.
     - low
     - The text names scan_mode, which holds the gate open in shift and in
       capture, and states that capture runs at the tester's clock.
     - the shift mode's constraints, with clk_reg equal to clk
   * - 24
     - The derivation of the power-up order let a synchronizer see its pin
       one edge early, which cannot happen.
     - low
     - The order is derived from the late cases only.
     - make check-reset with the core reset at 9 cycles

Review of the error-response rules
----------------------------------

Rows 25 to 29 came from a review of the rules for AXI4 error responses
that release 1.1 adds to the ordering rules of the plan, by a reviewer who
had no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - A STORE's STT write is answered SLVERR although it reached DRAM, as a
       partial-strobe read-modify-write can be. The STORE pushes its
       sectors back, another STORE reuses them, and a later STORE or FREE
       of the first page frees them again, so a LOAD returns another
       page's data with status OK.
     - high
     - After an error response to any STT write, neither the old chain nor
       the new one returns to the stack, and the sectors count in LOST
       until INIT.
     - test=errors, with STT write errors on a STORE, a FREE and an
       overwrite, each with the write applied and not applied in the
       memory model, whose ownership table fails any sector held by two
       pages
   * - 26
     - Five directed tests added to the list of runs make 17 runs, while
       sign-off allows twelve, and a separate bench does not count at a
       release.
     - high
     - The cases run inside the existing runs errors, spill and order.
     - the twelve runs of the bench list, within 40 seconds
   * - 27
     - A STORE that finds the stack empty may try again only as the oldest
       command. With a LOAD held at pgo and a FREE waiting for its clear,
       the STORE waits for the LOAD, and the order run's supply case
       times out.
     - medium
     - The STORE waits while an older FREE or STORE is in flight and is
       refused only when none is. The host supplies page data without
       waiting on a response, as the interface states.
     - test=order, supply case: a LOAD held at pgo, an older FREE whose
       clear waits behind the STORE's burst, the page input held in the
       middle of that burst
   * - 28
     - The message model has two tags, no error responses and no page
       ports, and completes writes in any order, so a model of the new
       FREE ordering cannot fail.
     - medium
     - The message model is to send W data in AW order, let the host hold
       page data, answer STT and spill writes with an error (applied or
       not) and have a third tag.
     - make model: the message model with the three changes, whose
       planted fault free_push_before_clear is found (protocol models
       document)
   * - 29
     - INIT empties the stack at its start and then waits for a spill write
       that gets SLVERR. The failed line is recorded in the new epoch, so
       a good line spilled there later is never filled back.
     - medium
     - INIT waits for the spill write in flight. The free stack moves one
       line at a time and keeps no record of failed lines, and an answer
       that arrives after the clear changes nothing.
     - test=spill, INIT rounds: the held spill write answered SLVERR, then
       lines of the new area spilled and filled back with LOST at 0 and
       no sector missing

Review of the changed specification
-----------------------------------

Rows 30 to 40 came from a review of the interface and specification
sections that release 1.1 changed, by a reviewer who had no part in the
change and did not see the RTL. Each was checked against the RTL. Row 35
was a fault of the design, and the others were faults or gaps of the text
or were already answered.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A LOAD whose STT read is answered with an error fills the
       translation cache with a zero entry, so the next LOAD of the page
       ends ABSENT.
     - high
     - None in the design, since the load engine fills only from a valid
       entry read with OKAY. The bus-error table and the load engine
       section now state that no read answered with an error fills
       either cache.
     - test=errors, an STT read error on a LOAD that misses, then a LOAD
       of the page that returns its data
   * - 31
     - A link read answered with an error fills the link cache, so a later
       walk follows the error beat's data.
     - high
     - None in the design, since a link fill needs an OKAY response. Stated
       with row 30.
     - test=errors, a LOAD whose first link read gets SLVERR with a zero
       beat, then a LOAD of the page that returns its data and a FREE
   * - 32
     - Start-up asks for the STT to be cleared before INIT, but on a
       running slice a STORE accepted before INIT can write its entry into
       the cleared STT.
     - high
     - The interface gives a procedure for a running slice: ENABLE 0, wait
       for the response of every accepted command (STATUS.IDLE covers
       issued commands only, and two accepted commands can still wait),
       clear the STT, run INIT, and keep the old spill area until
       CTRL.INIT reads 0.
     - no run, since it is a software procedure
   * - 33
     - A core reset with AXI4 transactions open leaves late responses that
       the reset core takes as its own.
     - high
     - None. The interface's reset table, row "core alone", already
       requires the memory controller to be reset with the core, as AXI4
       requires.
     - test=core_reset, whose memory model drops its transactions with
       the core reset
   * - 34
     - The issue rules of the specification do not say that issue stops
       while CTRL.INIT is requested.
     - medium
     - None in the design, which holds issue while ``init_req`` is high
       and ``init_ack`` low. The command front end section now says so.
     - test=spill, INIT rounds written with FREEs in flight
   * - 35
     - A STORE that hit in the translation cache gets an error to its STT
       write that still lands. The line keeps the old entry, so a LOAD
       returns the old page while DRAM names the new one, and the page
       changes when the line is evicted.
     - medium
     - The store engine's fill request carries ``fill_drop`` after an STT
       write error, and the cache handles it as a FREE lookup's
       invalidation, so the next command reads the entry in DRAM. The
       bus-error table states the outcome.
     - test=errors, a STORE hit with the STT write error landed and not
       landed, LOADs before and after the set is refilled, then a FREE;
       unit benches cps_tec_tb and cps_store_engine_tb
   * - 36
     - No rule binds the host on ``pgo`` and ``rsp``, so a host that waits
       for a response before it takes page beats, or the reverse, can
       stall the slice.
     - medium
     - The interface requires the host to take ``pgo`` beats and ``rsp``
       responses without waiting for one another or for ``pgi``, and
       says that a LOAD's response follows its last beat.
     - no run, since it is a rule for the host
   * - 37
     - Pages of eight sectors cannot stream at one page per 128 cycles.
     - medium
     - None. The specification states the bound of 136 cycles for
       eight-sector pages, as row 5 decided.
     - test=workload, figure full_page_cycles
   * - 38
     - LOST counts both chains after an STT write error, while the entry in
       DRAM names one of them, which a later FREE returns. The identity of
       FRESH_NEXT minus FREE_LEVEL with the held sectors plus LOST is
       then wrong.
     - low
     - The interface now calls LOST an upper bound of the sectors lost and
       gives the relation as an inequality, with equality while no STT
       write has failed since INIT, as the protocol models document
       found.
     - test=errors, LOST against both chains and FRESH_NEXT minus
       FREE_LEVEL against the sectors held and withheld
   * - 39
     - A register reset during INIT, and a core reset while INIT is
       requested, which then runs on the reset's sweep without an STT
       clear before it, so an entry written by a STORE that the reset cut
       can name a sector handed out again.
     - low
     - For the register reset none, since the INIT is marked spoiled (row
       22). For the core reset the text is changed: software clears the
       STT and runs INIT again after any core reset before it sets
       ENABLE, also after the INIT that the reset's sweep carried. This
       keeps the reset table's outcome.
     - test=reset_min for both resets during INIT
   * - 40
     - Points left unclear: whether a fill answered after a clear counts
       in the new LOST, whether a failed fill lowers the spill count, a
       clear in the cycle of the spill write's handshake, whether LOST
       wraps, failed link writes of a STORE, IDLE and INIT with responses
       held back, and count and length of a LOAD after a failed link read.
     - low
     - None in the design. The text now states each: an answer after the
       clear sets nothing, a fill lowers the count when it starts, no
       handshake falls in the clear cycle, LOST wraps at 28 bits, link
       writes fail as sector writes do, a tag is held until its response
       moves to the ``rsp`` buffer, and count and length are the
       entry's.
     - test=spill for the answer after the clear and the failed fill; the
       clear in the handshake cycle is not reached

Review of the 1 GHz grade
-------------------------

Rows 41 to 43 came from a review of the plan's section on the 1 GHz grade
(release 2.0) by a reviewer who had no part in it and was given the
requirements and the whole plan. The reviewer found no failing case in the
hit path, the resets, scan shift, the register clock's paths, the Vt rule
or the IR plan, and recomputed the grade's budgets, power estimates and
throughput.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - With the W channel's ready registered at its pin, beat 0 is taken at
       the edge that ends cycle k, but the output register sees ready a
       cycle late and holds beat 0 into cycle k + 1, where ready is still
       high. The burst then carries 17 beats and every later sector is
       shifted by one. AW, AR, the AXI4-Lite R and B channels, pgo and rsp
       fail in the same way.
     - high
     - A ready input of a channel that the slice drives reaches, through at
       most one gate, only the load enables of the channel's output
       register and of a second entry behind it (``cps_out_buffer``), and
       the pin is still driven from a flip-flop. Every other input is
       registered at its pin.
     - tb/unit/cps_ready_pulse_tb.sv, with one-cycle ready pulses on every
       driven channel; tb/unit/cps_out_buffer_tb.sv; the AXI4 master's
       unit bench with ready pulses; the timing of the ready inputs at
       1.000 ns in the grade's run record
   * - 42
     - The loops' deficits at 1 GHz were taken from place-1, with ideal
       clocks. Release 1.1's routed worst path is the group loop at
       +49.6 ps, so at 1.000 ns it stands at about -126 ps rather than
       -93 ps, and the same loss of about 33 ps from placement to routing
       puts the dictionary loop at about -63 ps rather than -30 ps. The
       pair-length lookup that the plan listed as a fix was already in the
       design.
     - medium
     - The work list comes from a timing run of route-12's routed database
       at 1.000 ns with the grade's constraints, and each RTL fix is sized
       against it. The specification names the group loop's fallback that
       does not rest on SLVT.
     - run timing-1ghz, the work list from route-12 at 1.000 ns; the
       grade's placement record, with each loop at +33 ps or better before
       the clock tree and the SLVT share
   * - 43
     - The grade keeps release 1.x's core of 43,813.8 um2, which release
       1.1's netlist already fills to 53.99%, so the grade's netlist cannot
       start at 52% and the utilization check, which holds the start to
       52% within 0.5 points, fails.
     - low
     - The outline is release 1.x's, fixed at that release's freeze, and
       the grade's starting fill of it is recorded, not set.
     - make check-layout, reporting the grade's starting fill of the
       release outline

Review of the RTL changes for speed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One reader who had no part in the RTL changes for the 1 GHz grade read
them against the requirements, the plan and the interface document: the
output buffers of the driven channels, the AXI4 master's tracking table,
the register port's R and B channels, the response buffer and counters,
the page output and ``page_done``, and the free stack's registered pop. The
reader hunted faults at resets, stalls and mode changes, worked each case
cycle by cycle and confirmed the two below in simulations of the whole
slice against release 1.1's RTL. The loops were not changed, so there was
nothing of them to review.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - A response held at ``rsp`` is taken in the core cycle before the
       one in which a write of 1 to its ERROR bit is carried out. The
       response comes first, so the bit must end clear, but the response's
       bit, now set a cycle after its handshake, lands in the clear's
       cycle and wins.
     - low
     - A clear in that cycle wins over the response's bits; the other
       events still win over a clear.
     - cases of ``tb/unit/cps_front_tb.sv`` at each offset of the
       handshake around the clear
   * - 45
     - A read of ERRORS (or STORES, LOADS, FREES, or ERROR bits 0 to 5)
       whose sampling edge comes one core cycle after a response's
       transfer misses that response.
     - low
     - The registers read the response counters and bits with that
       cycle's response added.
     - cases of ``tb/unit/cps_front_tb.sv`` with the sampling edge one to
       three core cycles after a transfer

The reader found no fault in the output buffer (compared with release
1.1's AXI4 pin buffers over 200,000 random cycles with resets), in the
paths of the seven ready inputs (each reaches only its buffer's load
enables through one gate), in the register port's handshake and resets, in
the AXI4 master's registered room and free entry, in the response buffer,
in ``page_done``, or in the free stack (400,000 random cycles over six
seeds with spill, fill, clears and core resets: no sector handed out
twice or from an old epoch). The reader also noted three changes at the
pins that the interface leaves free, which the specification now states
(section Speed grade of 1 GHz), and that ``m_axi_awid``, ``awlen``,
``arid``, ``arlen`` and ``wlast`` no longer have a reset of their own; the
four-state reset check judges whether they are known after reset.

Review of the power and area recovery
-------------------------------------

Rows 46 to 50 came from a review of the plan's section on the power and
area recovery (release 2.1) by a reviewer who had no part in it and was
given the requirements and the whole plan. The reviewer recomputed the
SRAM clock power from the macros' Liberty and the saving at the
workload's duty, and found no failing case in the read data under a
stopped clock, the output buffers' ready paths, scan shift, the first
cycle after a reset or the IR drop.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - Hold repaired with the 8 ps uncertainty as its only margin leaves
       the repaired scan hops a few tenths of a picosecond from failing in
       the flow's timer. Sign-off reads about 1 ps worse and fails hold at
       FF, and the chip's flat timing reads about 6 ps worse again.
     - high
     - Hold is repaired on the routed layout's extracted wires with the
       flow's 7 ps margin (``HOLD_MARGIN``), and its last check uses the
       open extractor that sign-off uses. The buffers that the old report
       could not class are removed against that timing.
     - ``make hold-report`` on the release run's layout, every buffer
       classed, and sign-off's hold at SS, TT and FF
   * - 47
     - 4,000 hold buffers free about 280 um2, not 400, and spares and new
       clock gates add about 165 um2, so the plan's levers end at 15,607
       to 15,820 um2 against the goal. Threshold swaps free no area.
     - medium
     - Downsizing is sized by a recovery trial on route-20's routed
       database before the RTL changes, and the area goal is set at
       15,600 um2.
     - runs/recovery_trial.rst, and sign-off's ``cell_area_um2`` on the
       release run
   * - 48
     - An SRAM gate enabled by a lookup in flight is closed for the set
       sweep after a reset or INIT and for the store engine's fill, so an
       overwriting STORE's new entry is never written and a later LOAD
       returns sectors that another page now owns.
     - high
     - Each gate's registered enable covers every cycle in which the
       macro's chip enable can be high, and each wrapper asserts
       (``access_clock_open``) that chip enable is never high while its
       gate is closed.
     - the locked bench's twelve runs with the assertions compiled in;
       ``tb/unit/cps_*_gate_tb.sv``; ``make check-faults-gates``, where a
       gate closed a cycle early fails its bench
   * - 49
     - An ICGx1 drives the macro's 25 fF clock pin with about 270 ps of
       transition at SS, the flow's step that hangs macro clock pins
       ahead of the registers leaves the pin unconnected behind a gate,
       and a gate ahead of the SRAM's buffer fires about 100 ps before the
       registers, taking that time from its enable.
     - medium
     - The gate drives a BUFx12f of its own beside the macro's clock pin.
       The gate is hung where the tree leads the registers by the SRAM
       lead plus the gate's and the buffer's delays, and its enable is
       timed with that lead.
     - the own clock-slew check at every corner and mode, sign-off's
       clocks and slack, and the clock report's lead and enable slack of
       each SRAM gate
   * - 50
     - A spare flip-flop with its inputs tied has a constant clock pin,
       which the timer reports as an unclocked register, and sign-off's
       constrained check fails on two pins a group, seen only at the
       routed sign-off.
     - medium
     - A spare flip-flop's clock pin joins ``clk`` before the tree is
       built, with D tied and Q open.
     - sign-off's structure and equivalence on the placed netlist with
       spares (run spares-1), and its constrained check on the release
       run; ``make check-spares`` holds every spare clock pin to the tree

Review of the RTL changes for power (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows from 51 on came from one reader who had no part in release 2.1's RTL
changes and was given the requirements, the plan and those changes: the
SRAM clock gates in the wrappers with enables from the owning units,
``tec_req_pending`` from the command front end, and the clock gates of the
output buffers, the AXI4 R data register and the response register. The
reader hunted faults of ordinary operation, of limits, errors and mode
changes (either reset at any cycle, INIT and the sweeps, stalls on every
channel, spill and refill of the free stack, error responses, scan) and of
budgets (the timing of the gate enables, and any input port in an enable's
cone), and worked each candidate in a simulation or a path search.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51
     - Six clock gates that synthesis infers for ``u_cmd/spare_cmd`` (16
       bits each) have ``cmd_valid`` on their enable, through the
       command handshake. The spare entry takes ``cmd_data`` while the
       command register is full, so the port gates the clock of its own
       budget's registers, which the plan forbids. The synthesis script
       and the specification stated that no gate takes a port. Release
       2.0's synthesis (d49b6a4) has the same six gates.
     - low
     - ``u_cmd/head_cmd`` and ``u_cmd/spare_cmd`` join the synthesis
       script's clock-gating exceptions and stay on hold multiplexers,
       and the specification lists them (192 bits). Synthesis area rises
       from 23,646.5 to 23,658.4 um2.
     - ``make check-gate-enables`` on the synthesized netlist, no path
       from any input but ``clk`` to any of 1,012 gate enables; ``make
       check-faults-gate-enables``, whose case puts ``m_axi_rvalid`` on
       the R register gate's enable

The reader found no fault in the gates' enables against the cycles they
must cover: each SRAM enable against its macro's chip enable (staging
banks, free stack, translation cache with ``tec_req_pending`` against
``tec_req_valid``, link cache), and the output buffers', R data and
response registers' enables against their loads. The locked bench's twelve
runs on these RTL changes and on release 2.0's RTL (d49b6a4) gave the same
port trace in every cycle (``make port-trace``: every valid and ready, and
each payload while its valid is high; 8,950 to 96,762 cycles a run), with
at most eight reads open and no R beat at a closed gate, and so did
``cps_ready_pulse_tb`` (224,031 cycles) and a copy of it whose memory
answers reads after 800 to 1,199 cycles and writes after 600 to 899
(783,409 cycles, at most nine reads open). Removing either term of the
response register's enable fails ``cps_front_tb``. The four-state reset
check passed on the RTL and on the synthesized netlist, from X and from a
random start. No input port lies in the cone of any of the 15 enables of
the RTL's gates, and at synthesis with ideal clocks at SS the enables have
333 ps (response register) to 755 ps (R register) of setup slack, the SRAM
gates at least 410 ps (translation cache, from the command register), more
than the gates' lead over the registers (about 100 ps in run sram-clock-1,
with the SRAM lead at 30 ps, and about 50 ps more with the 80 ps of the
recovery flow). The RTL ties the gates' test enables low and the scan
stitch joins them to ``scan_en`` (1,011 gates). On the placed netlist of
this synthesis the scan shift check passed through all eight chains, and
capture was not simulated.

Review of the metal-only change (release 2.2, withdrawn)
--------------------------------------------------------

Rows 52 to 56 came from a review of a planned metal-only change by a
reviewer who had no part in it and was given the requirements, the whole
plan and release 2.1's RTL, interface and sign-off record. The change would
have made STATUS.IDLE cover the two-entry command input buffer, built from
spare cells on six masks, and was withdrawn after row 52. Rows 52 and 53
are faults of release 2.1's interface. Rows 54 to 56 are kept for the next
metal-only change, and the integration notes (section Spare cells) give
them as guidance. Row 52's cycle argument was checked against the RTL in
simulation afterwards and misses one cycle, so its fix differs from the
plan's.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - The change protects no case of the documented procedure. ENABLE
       and the B response's valid load at the same register edge R0, the
       last command is taken at R0 + 1 and issued at R0 + 2, since every
       other stall of issue needs a tag already in use, and a read issued
       after the B response samples STATUS at R0 + 6 or later, where IDLE
       already reads 0. Only a read issued before the B response, or one
       taken while INIT holds issue, sees the difference, so a test of the
       change cannot fail on release 2.1.
     - high
     - Change withdrawn. The specification gives the cycle argument, with
       the cycles that it misses: a command held for an earlier command on
       its page is issued in one of the two cycles after that tag is
       freed, and IDLE can read 1 then. The interface's step 2 therefore
       keeps the wait for the response of every accepted command, not for
       IDLE.
     - assertion ``buffered_command_busy`` in ``cps_cmd``, compiled into
       the bench's twelve runs and ``make procedure-bench``; run idle_wait
       (1,095 reads with the address at R0 + 2 to R0 + 420, three in that
       cycle); run reinit_conflict, and its fault case with the wait on
       IDLE alone (``make check-faults-procedure``)
   * - 53
     - After a register reset alone, the interface tells software to
       clear the STT and run INIT, while commands in flight and those
       accepted still finish. A STORE of page P is streaming when
       ``reg_rst_n`` pulses, software clears P's STT line about 13 cycles
       after the release, and the STORE's STT write lands after the clear.
       INIT then resets the fresh-sector counter, a later STORE is given
       P's old sectors, and a LOAD of P returns another page's data with
       status OK.
     - high
     - After a register reset alone software keeps taking responses and
       supplying pages until every accepted command has responded, then
       clears the STT and runs INIT. The plan's wait for STATUS.IDLE = 1
       is not enough where a STORE is held for an earlier STORE of its
       page (row 52).
     - runs reset_mid_store, reset_buffered_store and
       reset_conflict_store; fault cases with the clear at once (both
       first runs) and with the wait on IDLE alone (the third)
   * - 54
     - ``make check-spares`` fails a spare whose input has left its tie net
       or whose output drives a load, so any layout with a metal-only
       change fails ``make signoff``.
     - medium
     - For the next metal-only change, the check takes the change's list of
       used spares and holds every other spare as before.
     - none until a metal-only change is made
   * - 55
     - The term's two ends lie about 150 um apart (the input buffer's
       flip-flops near ``cmd_valid`` at x of about 190 um, the STATUS read
       path near the west edge), so a cut at the register block's loads
       needs a new net of 80 to 170 um (15 to 30 fF) driven by an INVx1, at
       or over the transition limit at SS. Taps of that length on scan
       flip-flop outputs cost about 5 ps per fF.
     - medium
     - For the next metal-only change, the term is formed in the group
       nearest its sources, the net is cut once where its branch toward the
       far loads leaves, that branch is driven through the group's buffer if
       it is long, and the net's branches and layers are read from the
       routed DEF first.
     - none until a metal-only change is made
   * - 56
     - The interface's "INIT starts when STATUS.IDLE is 1" would be false
       with the change, and the planned count of rerouted nets left out
       the group's tie net.
     - low
     - Withdrawn with the change.
     - none

Review of the derivative outline
--------------------------------

Rows 57 to 60 came from a review of the plan's section on the derivative
outline (release 3.0) by a reviewer who had no part in it and was given
the requirements, the whole plan, release 2.1's records, flow settings and
macro sizes. The reviewer found no failing case in the outline's grid
point, the north and west pin densities, the clock tree's reach, the bump
rows over the raised SRAMs, the spare grid or the power and area goals,
and none in the hit path, the loops, scan, the register clock or the SRAM
gates.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 57
     - Release 2.1 rebuilt from ``a55c897`` meets runs/signoff.csv with
       route-20's figures, since route-21's came in ``e32fc4c``, so the
       record check fails (power 88.7 against 107.0 mW, setup 27.1
       against 51.7 ps). The rebuild targets ran on 8 threads where
       route-21 used 4, and no digest of route-21's DEF was kept.
     - high
     - ``make signoff-2.1`` extracts ``e32fc4c``, builds on 4 threads and
       holds the final DEF to route-21's digest (runs/release_2_1.sha256).
     - run rebuild-2.1 (runs/releases.rst): SIGNOFF PASS, record 19 of 19,
       DEF equal
   * - 58
     - A 20 um band under the macro row (5,989 um2) holds about 850 um2 of
       the AXI4 master, while the units above it fill their space to
       about 62% (65% at the east end) against release 2.1's 51.9%.
       Heights left out the halos, and the gaps counted one halo a macro.
     - high
     - The band is sized from its contents: 6.48 um under the caches,
       12.96 um under the staging pairs, which hold the W and R register
       groups. Heights and fill are restated with halos.
     - placement trials fp-1 to fp-6 with each region's fill against
       route-21's (runs/floor_30.rst); global route with no edge over
       its capacity without free tracks
   * - 59
     - AXI4 pins spread evenly along the south edge (2.3 pins per um)
       stretch the R and W data groups from about 35 um to about 120 um,
       which adds about 30 ps at SS to the ``m_axi_rvalid`` and
       ``m_axi_wready`` select trees, the design's worst input paths,
       while the recovery stage leaves only the 15 ps margin.
     - high
     - Each AXI4 channel keeps release 2.1's order and density under its
       macros, and the two select trees are timed at placement against
       their slack at route-21's placement.
     - ``make place-figures`` on fp-6: ``m_axi_rvalid`` 213.7 ps
       (route-21 174.9), ``m_axi_wready`` 157.1 ps (144.8); the routed
       sign-off
   * - 60
     - The floorplan placed pins only from the release table and stopped
       on a port without a row, so the derivative's first pass, whose
       table comes from that pass, could not start.
     - medium
     - With no table (``RELEASE_OUTLINE`` empty) the floorplan places the
       pins channel by channel from release 1.1's table; ``make
       pin-table-2to1`` writes the derivative's table from that pass.
     - ``make pin-table-2to1`` and ``make check-outline`` on the
       derivative's final layout against the written table and ratio
