Recovery trial on route-20's routed database
============================================

Release 2.1 must place at most 15,600 um2 of standard cells, with the
flow's 7 ps hold margin and 15 ps setup margin, against route-20's
15,947.4 um2. The trial sizes the recovery that a routed database gives
before the RTL changes. It runs flow/recover.tcl on a copy of route-20's
ECO database (build folder ``build/r20``, stage ``recover``), with the
slow and fast corners loaded and the wires extracted at every step. Its
rounds are each routed again incrementally and extracted:

#. downsizing and threshold swaps down to 15 ps of setup slack at SS
   (``repair_timing -recover_power 100``);
#. hold buffers removed against the routed timing. Each endpoint gets a
   budget, its hold slack above 7 ps at FF and at SS, and a buffer is
   removed only if every endpoint behind it (through the logic that it
   feeds) can pay the buffer's delay from its net's driver to its loads,
   wires included;
#. a repair of the ends that then miss 7 ps, without padding the others
   (``repair_timing -hold -hold_missed_only``);
#. a last check on the open extractor's parasitics, with the kit's via
   resistances, and a repair of the ends under 7 ps there.

The finish stage then filled the result for sign-off, which took
route-20's synthesized netlist.

Hold buffers before the trial
-----------------------------

The hold report (``make hold-report BUILD=build/r20``) on route-20's
final layout, extracted with the open extractor that sign-off uses and
the kit's via resistances. Every buffer takes the class of the worst hold
check that its chain reaches; none is left without a check. The report
reads hold +10.099 ps at FF, +17.636 ps at TT and +29.857 ps at SS, and
setup +51.854 ps at SS, against sign-off's +10.071, +17.6, +29.9 and
+51.7 ps. Its earlier version counted 3,860 buffers as unclassed and read
-16.0 ps at FF, since its extraction never reached the timer.

================== ======= ======== ========= ===================
Class              Buffers Area um2 Endpoints Worst endpoint (ps)
================== ======= ======== ========= ===================
port input         2,006   174.9    857       +14.4
SRAM input         3,077   249.9    1,217     +12.0
scan, one gate     1,015   78.9     876       +16.2
scan, across gates 1,505   115.7    1,307     +15.3
registers, gate    8       0.6      7         +26.1
registers, across  288     22.2     236       +17.1
total              7,899   642.2
================== ======= ======== ========= ===================

The worst buffered endpoint had 12.0 ps at FF and half of the buffers
served endpoints with more than 26.8 ps, so most buffers stood beyond the
margin.

Results
-------

Trial a is the stage as first written, judged on the router's extraction
alone (``build/trial``). Trial b adds the stage's last check on the open
extractor with the kit's via resistances, which repaired the ends that it
found under 7 ps (``build/trial3``, run rec-trial of the runs table).

========================== ================= ================= =================
Figure                     route-20          trial a           trial b
========================== ================= ================= =================
standard-cell area         15,947.4 um2      15,536.1 um2      15,549.0 um2
hold buffers               7,899 (642.2 um2) 3,940 (341.1 um2) 4,107 (353.8 um2)
repair buffers (rebuffer)  519.7 um2         444.8 um2         444.8 um2
setup, sign-off, func SS   +51.7 ps          +25.0 ps          +25.0 ps
hold, sign-off, func FF    +10.1 ps          +4.0 ps           +6.8 ps
hold, sign-off, func TT/SS +17.6 / +29.9 ps  +12.5 / +21.6 ps  +12.5 / +21.6 ps
routing violations         0                 0                 0
========================== ================= ================= =================

From trial b's stage log::

  recover_downsized slow: setup wns 15.3 ps, tns 0.0 ps, hold wns 29.7 ps, tns 0.0 ps
  recover: 3965 of 7899 hold buffers fit their endpoints' budgets at both corners
  recover: 8282 endpoint checks behind removed buffers, 413 below the bound, by up to 16.42 ps
  recover_open fast: setup wns 239.1 ps, tns 0.0 ps, hold wns 4.2 ps, tns 0.0 ps
  [INFO RSZ-0046] Found 179 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 167 hold buffers.
  recover: 3965 cells removed, 301.5 um2
  recover: 173 cells added, 12.6 um2
  recover: 4309 cells resized, -109.5 um2
  recover: 3951 cells swapped to another threshold
  recover: standard-cell area -398.4 um2
  recover: 0 routing violations left

Trial b frees 398.4 um2: 301.5 um2 in 3,965 hold buffers less 12.6 um2
in 173 put back, and 109.5 um2 in 4,309 downsized cells (75 um2 of them
in repair buffers); 3,951 cells move to a slower threshold at no area.
Sign-off's ``slack`` and ``electrical`` groups pass on both trials
(``signoff run signoff/cps_1ghz.toml --only slack,electrical -D
build=build/trial3``, SIGNOFF PARTIAL, 2 passed), and the hold report
reads trial b at +6.700 ps at FF against sign-off's +6.836 ps. Its worst
hold is a port input (``m_axi_rdata[157]``), which the flow's session
with both corners read at +7.1 ps. With spare cells of 50 to 100 um2 the
trial would end at 15,600 to 15,650 um2, at the goal or just over it.

The budget is not an exact bound. After the removal round, 413 of 8,282
endpoint checks read less slack than it allowed, most by under 2.5 ps
(slew at the merged nets, the router's moves); one scan input
(``u_free_stack/beat[0][10]``) fell 5.8 ps at FF and 16.4 ps at SS. Hold
at FF went to +5.9 ps, and the next round put 6 buffers back at the 5
ends under 7 ps. The routed timing after each round, not the budget,
decides.

Trial a's worst hold at FF is a port input (``pgi_data[112]`` to
``u_compressor/skid_data_q[112]``, +4.0 ps at sign-off), which the flow
read at +6.8 ps. The router's extractor gives that path's nets more
capacitance than the open extractor that sign-off uses. Timed on
sign-off's parasitics the same session reads +3.9 ps, hence trial b's
last check and the hold report's extraction.

Not checked: the trial's power, equivalence of its netlist with
route-20's, the other sign-off groups (DRC, LVS, IR, clocks, sdc), and
shift mode in the flow's own timing (sign-off's slack group covers it).
