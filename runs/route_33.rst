The LOAD report mend, laid out in both outlines
===============================================

Two faults were found by directed runs on commit ``a816efd``. A LOAD was
reported once the decompressor ended its page, while the zero beats that
pad its last sector read could still be in flight. An SLVERR on such a
beat was lost to the LOAD and, once the LOAD's page-track entry was taken
again, set BUS_ERROR on the fourth LOAD after it. The same early report
let a FREE of the page return a sector that the LOAD still read. And the
assertion ``buffered_command_busy`` failed where a LOAD or FREE held for a
STORE of its page waited one more cycle with no tag in use, while the
translation cache still wrote the STORE's fill.

Commit ``14801e1`` holds a LOAD's report while the oldest sector read in
flight belongs to it, or while the sector reader is still on its page,
and counts ended pages in place of one bit, since a zero page (an STT read
that failed) can end while the head page waits for its beats. Commit
``fa2464a`` makes the assertion state the bound that the RTL keeps: the
first cycle after the last tag is freed may pass without an issue only
while the cache is not ready. The load engine's bench gained four runs
(padding_error, padding_error_reuse, zero_page_behind_head,
count_over_length) and a check on every LOAD that its report comes after
the last beat of its reads. On ``a816efd``'s load engine all four fail, and
so do the old runs cold_throughput and cold_full_pages under the new
check. With the mend but a single ended-page bit, zero_page_behind_head
stops on the engine's page_done assertion. The procedure bench's run
idle_after_fill hits the two-cycle wait in 200 of 200 trials, none
longer, and fails on the old assertion. Fault cases load_report_early
(``make check-faults-out-buffer``) and idle_bound_one_cycle (``make
check-faults-procedure``) put each fault back and are refused.

Runs
----

Both layouts were built from synthesis to GDS at commit ``d9c3d63`` on 4
threads, side by side, in clean clones with their own build folders. The
clones were then brought to ``6240c98``, which adds only tests, documents
and the fault cases, so no layout stage ran again. ``make signoff
SIGNOFF_FLAGS=--record THREADS=4`` then ran in each, the 2:1 first (a CI
run of ``6240c98`` beside it) and the 4:1 after its sign-off command ended
(the 2:1's own checks beside it)::

  route-33  SIGNOFF PASS cps_1ghz_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  route-34  SIGNOFF PASS cps_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Goals 8 of 8 in each. Every own check passed on both layouts: scan shift
through the eight chains of 2,379 flip-flops (0 wrong), the four-state
reset (RTL and netlist from X and three random starts), layout figures,
clock slew in both modes at three corners, rules (six counts zero), bench
figures, power feed points, port nets, outline and ratio against the
outline's own table, spares, gate enables (0 paths), the procedure
bench's seven runs, three equivalence jobs EQUIVALENT, and the views' read
back with its fault case refused.

=============================== ================ ================ ================ ================
Figure                          route-32 (3.0)   route-33 (2:1)   route-31 (4:1)   route-34 (4:1)
=============================== ================ ================ ================ ================
power in the workload, TT       83.3 mW          83.3 mW          81.9 mW          82.9 mW
cell area (no SRAMs)            15,072.9 um2     15,043.0 um2     14,986.3 um2     15,105.0 um2
setup slack, SS                 +26.1 ps         +26.1 ps         +31.3 ps         +22.4 ps
hold slack, FF / TT / SS        +7.6/+13.2/+19.3 +8.1/+13.8/+22.1 +8.1/+14.3/+21.2 +8.0/+13.6/+21.8
synthesized cells               82,517           82,356           82,517           82,356
clock buffers (tree builder)    1,043            900              670              872
clock skew (sign-off)           31.7 ps          36.5 ps          41.5 ps          43.1 ps
skew at port registers          12.7 ps          18.6 ps          13.7 ps          14.5 ps
wire length                     888 mm           883 mm           962 mm           1,114 mm
IR drop                         2.04%            2.04%            1.67%            1.84%
=============================== ================ ================ ================ ================

The mend takes 161 cells out of synthesis, and the netlist has two more
registers (19,034), so each chain holds 2,379 flip-flops. The tree
builder made trees of 900 and 872 buffers, between its two usual sizes.

Route-34's wire is 16% longer than route-31's. Global routing left 219
gcell edges over their adjusted capacity (all with free tracks), against
36 on route-21. The 200 in its congestion report are all horizontal, most
along the south band at x 80 um to 160 um and at x 200 um to 240 um, y 60
um to 100 um. Its M4 and M6 wire (245 and 258 mm) is far above the 2:1
layout's (183 and 129 mm). Timing, power and area stay within the goals.
The cause in placement was not studied, and route-31's layer figures were
not kept to compare.

Worst paths of route-33 (scripts/worst_paths.py)::

  func/SS/setup  0.0261  u_load_engine/aw_slot[0] -> u_load_engine/aw_addr[35]
  func/FF/hold   0.0081  u_code_packer/acc_q[204] -> u_code_packer/acc_q[356]
  shift/SS/setup 0.5626  reg_rst_n -> u_clock_reset/u_reg_sync_core/stage1_q

Route-33's power by group (``make power-breakdown``): SRAM estimates
49.41 mW, SRAM clock pins 1.80 mW, clock buffers 7.95 mW (908 cells),
clock gates 2.33 mW, register clock pins 8.40 mW, register data 2.95 mW,
logic 9.05 mW, hold buffers 0.18 mW, leakage 1.15 mW. Hold buffers at FF
(``make hold-report``): 1,322 at port inputs, 282 scan hops under one
gate, 686 across gates, 27 between registers, 2,317 in all. Views read
back within 0.80 ps (``m_axi_wstrb[30]`` setup) against 2 ps.

Route-34's hold buffers at FF: 1,252 at port inputs, 266 scan hops under
one gate, 528 across gates, 19 between registers, 2,065 in all. Its
clock slew reads worst 53.1 ps at SS (0 of 23,597 pins over 75 ps), its
spares reach 23.88 um at worst, and its views read back within 0.78 ps
(``scan_out[1]`` setup).

Release bars
------------

``signoff run signoff/cps_1ghz_2to1.toml --release`` ran in route-33's
clone at ``9f51300``, which adds both runs' figures to runs/signoff.csv,
with the 4:1 release bars started beside it 50 minutes later. It failed::

  clocks {"status": "error", "text": "openroad had not finished after 60 minutes (patience = 3 triples every time-out)"}
  FAIL  record       14 of 15 items passed
          fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
  SIGNOFF FAIL cps_1ghz_2to1 (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record

Every other check passed. The four failed checks share sign-off's timing
audit of the func mode at SS, which took about 55 minutes in route-33 and
route-34 (the clocks check ended 54 minutes after slack), and the record
check misses the four figures that the audit gives. With a second
sign-off beside it, the audit ran past its 60 minutes. Both configurations
now set ``patience = 4``. The 2:1 release bars were not run again in
this session, so route-33 is not a release.

The 4:1 layout's release bars (``signoff run signoff/cps_1ghz.toml
--release`` in route-34's clone at ``9f51300``, started 50 minutes after
the 2:1's and alone for their last 50 minutes) passed, the audit ending
58 minutes after slack::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cps_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Route-34 is therefore release 2.2.
