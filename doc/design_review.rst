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
