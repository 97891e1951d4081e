Release 3.0: the open points of route-21, measured and fixed in the flow
========================================================================

Route-21's layout leaves three open points for the flow that both outlines
share: a tree of 1,113 clock buffers against route-20's 690, about 930
clock gates at ICGx8DC, and 1,282 hold buffers at input ports. Each was
measured on route-21's saved stages (and route-20's, for comparison)
before any change. The figures below come from ``scripts/clock_census.tcl``
(every cell of the clk tree with its level and its loads), from short
probe sessions that rerun the cts stage's script up to the tree build on a
saved database, and from the flow's timer on route-21's final database with
the open extractor's parasitics of its hold report.

Clock tree
----------

The tree is built once and never grows after it. The census gives the
same 1,113 buffers at every stage from cts to final, 1,105 of them from
the tree builder and eight the SRAM clock buffers, as route-20's 690 are
682 and eight. Repair after the tree adds no clock buffer. The SRAM gates
hang on nets of the built tree and add only their own buffers.

============================== ======== ========
Buffers at the cts stage       route-20 route-21
============================== ======== ========
levels 1 to 7, ungated         86       78
level 8                        281      247
level 9                        302      387
levels 10 and 11               0        264
behind a clock gate            21       137
driving registers only         319      256
driving clock gates only       174      341
driving buffers only           89       367
driving spare flip-flops       0        33
SRAM clock buffers             8        8
============================== ======== ========

Of route-21's 367 buffers that drive only buffers, 185 drive exactly one,
mostly at levels 8 and 9 (``clkbuf_8_*__f_clk``), against 19 in
route-20. They add a level to most of the tree. Behind the clock gates,
116 more buffers drive the wide groups that release 2.1's own gates added
(``u_front_gate`` copies of the W and page output buffers, ``u_r_gate``,
``u_rsp_front_gate``), 11 buffers at most under one gate.

The count is not set by the spares or the SRAM gates. Probe builds of the
tree on slightly different inputs, with every other setting the flow's:

=============================================== ======= ====== ==========
Input to the tree build                         Buffers Leaves Latency SS
=============================================== ======= ====== ==========
route-21's spares stage (the flow)              1,105   732    309-328 ps
the same, spare clock pins off the tree         801     635    286-307 ps
route-21's placement without spares             1,086   921    292-320 ps
route-21's spares stage, buffer distance 58 um  709     598    321-339 ps
route-21's spares stage, buffer distance 62 um  717     602    324-340 ps
route-20's placement (route-20's tree)          682     593    299-325 ps
route-20's placement, buffer distance 58 um     803     658    281-308 ps
=============================================== ======= ====== ==========

Both netlists give trees of about 700 and of about 1,000 buffers, and a
2 um change of the buffer distance moves route-21's by 390. The 72 spare
flip-flops sit on 33 leaves, 29 of them shared with registers, and are
not the cause. Route-21's 1,113 buffers are the tree builder falling into
its larger tree on this input, plus the 116 behind the new gates. Nothing
in the design asks for them, and no setting of the tree picks the smaller
tree reliably. A second build in the same session does not start from the
same state (it keeps the first build's gate sizes), so building several
trees and keeping the best was not taken into the flow.

Clock gate sizes
----------------

Setup repair sized none of the gates. Their masters are the same after the
tree build, at the end of the cts stage and in the final database. The
tree builder sizes each gate for the registers behind it, so the sizes come
with the tree. Route-20's tree builder gave 935 of its 1,340 gates ICGx8DC,
route-21's 1,172 of 1,361 and 13 more DC sizes.

The gates were timed at SS on route-21's cts database as built, and again
with every DC gate at ICGx5 and at ICGx1:

====================== ========== ========= ========= ==================
1,185 DC gates         slew at    over      over      enable setup,
                       registers  40 ps     60 ps     worst
====================== ========== ========= ========= ==================
as built (DC)          median     0         0         +75.2 ps
                       20.8 ps,
                       max 37.5
at ICGx5               32.2, 55.5 131       0         +100.1 ps
at ICGx1               125, 234   1,181     1,123     +60.9 ps
====================== ========== ========= ========= ==================

Each DC gate drives a median of 14 registers (at most 19). No upsizing
mends an enable check: the worst enable has 75 ps at the DC size and more
at ICGx5, whose smaller clock pin lets the leaf above it fire 6.5 ps
sooner. The sizes serve the builder's 40 ps aim at the register pins. The
DC cells cost 0.70 um2 and a 5.75 fF clock pin, ICGx5 0.32 um2 and 2.13 fF.
At ICGx5 the 1,185 gates would save about 450 um2 and 4.3 pF on nets that
switch every cycle (about 2.1 mW at TT from the pin charge alone), and 131
of them would exceed the 40 ps aim, though none the 60 ps of the ECO
stage's slew step.

Hold at input ports
-------------------

The input ports' minimum delay is 0 ps from the clock at the register
nearest the mean arrival (``at_mean_arrival``), so a port register's hold
check compares its own late clock against that reference pin's early
clock, with no common-path credit between them. On route-21's final
layout at FF (open extractor), ``m_axi_rdata[5]`` into
``u_axi_master/r_data_q[5]``::

  168.99  u_load_engine/queue_entry[3][21]$_DFFE_PP_/CLK   reference pin, early
  169.67  m_axi_rdata[5] (in)                             input delay 0
  195.20  _103237_/Y (AO32x1)                             port path, 26.2 ps
  227.84  r_data_q[5]/D after hold17599 and hold17600     32.6 ps of buffers
  203.58  r_data_q[5]/CLK, late, behind u_r_gate and two buffers
    8.00  clock uncertainty
    0.00  clock reconvergence pessimism
    5.10  library hold time
   11.15  slack (MET)

The requirement of every port endpoint with hold buffers (732 endpoints,
1,280 of the 1,282 buffers), the data delay that hold and the 7 ps margin
ask for after the reference pin, split with a second pass without the
derates:

================ ===== ======== ===== ======= ===== ====== ======= ========
Ports            Ends  Buffers  Skew  OCV     Unc.  Hold   Port    Missing
                                                           path
================ ===== ======== ===== ======= ===== ====== ======= ========
``pgi_data``     330   538      10.9  18.3    8.0   5.4    34.3    15.4
``m_axi_rdata``  252   503      14.8  18.5    8.0   5.1    28.7    24.8
``cmd_data``     117   175      9.7   18.3    8.0   5.2    34.2    14.0
all              732   1,280    12.1  18.4    8.0   5.3    32.2    18.6
================ ===== ======== ===== ======= ===== ====== ======= ========

(means in ps; skew is the port register's own clock less the reference
pin's, without derates; missing is skew + OCV + uncertainty + hold time
+ 7 ps less the port path). The largest term is the 5% derate on both
clock paths, 18.4 ps on latencies of about 178 and 190 ps. The port
registers then sit 12.1 ps after the reference pin, since the wide port
groups hang behind clock gates with buffers under them (``u_r_gate``,
the page input's skid and input registers). With 15 ps a buffer, the same
sum gives 1,268 buffers, close to the 1,280 found. Clocking the port
registers at the mean would leave about 605, but it would cost the same
12 ps of setup on every path into those registers, among them the
``m_axi_rvalid`` select tree into the R data registers, the grade's known
long path. A shorter tree shrinks the OCV term by 5% of what it saves on
each side. The constraint follows sign-off's port rule and is not wrong,
so it stays. No change for this class was made.

Flow change
-----------

The DC sizes of the clock gates are barred in the timed stages
(flow/corners.tcl), so the tree builder sizes the gates from ICGx1 to
ICGx5 and puts a buffer under a gate where ICGx5 cannot drive its group.
The ECO stage's slew step now takes a gate through ICGx1 to ICGx5 and only
then to ICGx8DC. Probe builds showed the gain on both netlists, with the
clock group of ``report_power`` at SS (default activity, placement
estimates) right after the tree. In each session the first build is a
fresh one and each later build starts from the saved placement and gate
sizes, which reproduces a fresh build only roughly (route-21 with the DC
sizes barred gave 662 buffers in a fresh session and 743 here):

================ =================== ===================
Build            DC sizes allowed    DC sizes barred
================ =================== ===================
route-21, 60 um  1,105 buf, 15.4 mW  743 buf, 9.2 mW
route-21, 56 um  767 buf, 14.0 mW    1,236 buf, 10.8 mW
route-21, 52 um  848 buf, 14.2 mW    1,124 buf, 10.7 mW
route-20, 60 um  682 buf, 12.6 mW    950 buf, 9.8 mW
route-20, 56 um  884 buf, 14.1 mW    948 buf, 9.7 mW
route-20, 52 um  878 buf, 14.1 mW    1,125 buf, 10.7 mW
================ =================== ===================

The barred gates save clock power whether the builder's tree comes out
small or large.

Run work-3a is ``make final THREADS=4`` at this commit in a build seeded
with route-21's stages up to spares (make found them up to date and reran
cts onward, 6 min), then ``make hold-report`` and ``make clock-report``.
Flow figures are the stages' own timing (SS and FF on the router's
extraction, estimates before routing). The power row is ``report_power``
at TT on each final DEF with its own open-extractor parasitics and
route-21's workload activity (sign-off run of route-21) set by pin name,
so a clock cell that route-21 lacks takes the clock's activity. It is an
estimate, not sign-off's figure and not ``make power-breakdown``, which
needs a sign-off run of the layout.

=============================== ================ ================
Figure                          route-21         work-3a
=============================== ================ ================
clock buffers                   1,113            670
clock gates at DC sizes         1,185 of 1,361   0
gate sizes x1 / x2 / x3 / x4 /  145 / 30 / 0 /   244 / 213 / 126 /
x5                              0 / 1            442 / 336
insertion delay at the tree, SS 308.7-327.5 ps   274.2-306.6 ps
setup / hold, cts stage         +36.1 / +0.3 ps  +33.3 / +0.3 ps
setup / hold, global route      +34.7 / -0.1 ps  +31.7 / -0.9 ps
setup / hold, ECO stage         +50.2 / +7.1 ps  +54.7 / +7.1 ps
setup / hold, recover stage     +25.7 / +8.0 ps  +31.1 / +8.1 ps
routing violations              0                0
standard-cell area              15,533.6 um2     14,986.3 um2
clock cells, area               260.5 um2        159.2 um2
hold buffers (report, FF)       2,434            2,245
port input                      1,282            1,320
scan, one gate                  412              277
scan, across gates              680              595
register pairs                  60               53
hold, FF / TT / SS (report)     +8.1 / +12.8 /   +8.0 / +14.1 /
                                +22.7 ps         +21.2 ps
insertion delay, final, SS      313.5-345.5 ps,  281.4-326.8 ps,
                                spread 32.1      spread 45.4
clock gate lead, median         26.0 ps          39.1 ps
SRAM pin leads, SS              54.7-89.0 ps     69.5-84.4 ps
clock group power, TT estimate  15.8 mW          8.9 mW
own clock slew check, worst     58.5 ps (SS)     59.2 ps (SS),
                                                 47.9 ps (TT)
=============================== ================ ================

``make check-layout`` on work-3a's final DEF passed (CLOCK SLEW PASS in
both modes at SS, TT and FF, 0 of 23,175 clock pins over 75 ps, worst
``u_load_engine/clockgate$_39/CLK``; SLVT 4.10%, FIGURES PASS).

Setup is 3 ps lower at the tree and at global route and higher from the
detailed route on, and the recover stage ends 5.4 ps above route-21 after
downsizing to the same 15 ps margin. Hold at FF keeps the margin. The
scan classes lose 220 buffers and the port inputs gain 38, probably from
the wider spread of the register arrivals (45.4 ps at SS against 32.1),
which was not looked into.

Not checked
-----------

- Sign-off was not run on work-3a (a sign-off run was using the machine),
  so its power, clock skew and every other group are open. The larger
  spread of insertion delay (45.4 ps at SS) must pass sign-off's clock
  group.
- The power estimate counts the clock's own activity on clock cells that
  route-21 lacks, and the DC gates' internal energy is the TT Liberty's.
- No clock gate needed the ECO stage's slew step in work-3a, so its new
  sizes, and whether the cell bar lets it reach ICGx8DC, were not
  exercised.
- The 2:1 outline was not built. The change is a cell bar and has no
  setting of its own.
- The tree builder's choice between its small and large trees stays open.
  Work-3a took the small one, and another input can give the large one
  with plain gates (route-20's placement gave 950 buffers).
- The port input class was measured and not changed.
