Second trial run of short port nets
===================================

Run ``route-9`` is ``make signoff`` (without ``--record``) in a clean clone
of a trial commit that is not kept in the repository: route-8's flow, with a
buffer beside the pins of ``scan_en`` and ``scan_mode``, which
``buffer_ports`` leaves out because they are under case analysis. Their
nets had run 120 um to 150 um to the first buffer of their trees, and the
scan enable's tree held route-8's slew miss. It also carries the ECO
stage's stop on slew misses left after two rounds.

Sign-off's verdict::

  SIGNOFF FAIL cps (not signed off): 28 passed; failed: record; not
  applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  record  setup_slack_ns: 0.076054, recorded as 0.038848 (within
                0.0235); wire_length_um: 9.7628e+05, recorded as
                1.1659e+06 (within 2.33e+04)

The record check compares the run's main figures with runs/signoff.csv,
which holds route-7's, and fails on a move in either direction: here
setup slack grew by 37 ps and the wire length fell by 16%. Every other
sign-off check passed, electrical among them. A run with ``--record``
writes the figures instead of comparing them.

The own checks passed but one: the rules check counts one clock net with
0.128 um of wire on M5 between two M6 pieces, away from any pin
(``rules: clock_layers 1``). The port nets check passed with every
signal port within 20.6 um.

======================== ================ ================ ================
Figure                   route-7          route-9          Limit or target
======================== ================ ================ ================
setup, func SS           +38.8 ps         +76.1 ps         0
hold, func FF            +11.1 ps         +11.1 ps         0
setup, shift SS          +717.1 ps        +673.7 ps        0
clock slew, TT           32.7 ps          26.8 ps          60 ps
port skew, SS (clk)      22.8 ps          17.4 ps          58.8 ps
IR drop                  2.51%            2.51%            3%
longest signal port net  60.4 um          20.6 um          25 um
views, worst port        +1.98 ps         -1.08 ps         2 ps
wire length              1,166 mm         976 mm           \-
placed cells             102,218          99,532           \-
standard-cell area       16,016 um2       15,840 um2       \-
power in the workload    91.4 mW          92.1 mW          \-
======================== ================ ================ ================

The trial did not land as a release: the clock wire on M5 fails an own
check, and a release from it needs ``make signoff SIGNOFF_FLAGS=--record``
and the release bars once that is mended. The flow change is kept in main
as flow/next_implementation.patch (commit ``871d194``) for the next full
re-implementation, since the frozen scripts must rebuild release 1.0. With
the clock trunk and branch nets routed first and without timing, its run
route-10 passes the rules check (no clock wire off M6 and M7) at setup
+78.1 ps after the ECO stage, against +76.1 ps here.
