Spares-1: spare cells on release 2.0's RTL
==========================================

Run ``spares-1`` is ``make final`` on commit ``d60dd01`` (the spare cell
stage), on 2 threads, followed by the checks named below. The RTL is
release 2.0's, so the comparison is route-20's layout. Commit ``d49b6a4``
built alone in the same way repeats route-20 exactly (final DEF sha256
``5ab3e61c...``). A third build left the two flip-flops out of each group
(396 spare cells) to see what the flip-flops on ``clk`` do to the tree.

The spare stage placed 36 groups of 13 cells with the placed design held::

  max displacement            3.1 u
  spares: 36 groups, 468 cells, 57.74 um2

Results
-------

============================ ============ ============= ============
Figure                       route-20     no spare flop spares-1
============================ ============ ============= ============
spare cells                  0            396           468
clock tree buffers           682          799           957
trunk and branch nets        369          607           614
latency, tree builder        299-325 ps   321-340 ps    275-299 ps
setup after the tree, SS     +34.5 ps     +37.2 ps      +17.3 ps
setup after ECO, SS          +46.7 ps     +44.7 ps      +40.8 ps
hold after ECO, FF           +10.3 ps     +9.2 ps       +11.2 ps
hold buffers                 7,899        6,272         6,518
routing violations           0            0             0
standard-cell area (um2)     15,947.4     15,979.3      16,073.8
of which spares (um2)        0            36.7          57.7
``make check-rules``         pass         pass          FAIL, see below
============================ ============ ============= ============

Slack is the flow's timer. Area is sign-off's ``cell_area_um2`` sum
(every cell but fill and decap, taps included), taken from each final
DEF. For spares-1 sign-off's placement check read the same figure
(``cell_area_um2=16074``). The spares themselves add 57.7 um2. The
rest of the 126.4 um2 is the tree and the repairs, which come out
differently from any change of the placement: the variant with no spare
flip-flop, which gives the tree no new sink, built 117 more buffers than
route-20 as well. That spread, about 100 um2 either way, is large
against the area goal, and a single build does not show what the spares
cost beyond their own area.

``make check-spares`` on the final DEF::

  spares: 36 groups, 468 cells, 57.74 um2
  spares: reach      pass  worst 23.94 um at (2.16, 72.09) from spare_0_1, ...
  SPARES PASS

Every spare kept its master, place and orientation through the tree,
routing and the ECO stage (its DEF lines are those of the spare stage),
and every spare flip-flop's clock pin reaches ``clk`` through the tree. ``make check-faults`` refused every bad
input, ``spare_group_removed`` among them (37.44 um at (229.51, 106.92)).
``make equivalence-routed`` proved the routed netlist equal to the
synthesized one, register by register, with the spare flip-flops beside
it.

Sign-off trial before the tree
------------------------------

On the placed netlist with the spares (``-D build=`` a folder with the
synthesized netlist and the spare stage's DEF)::

  PASS  structure    7 of 7 items passed, 30 s
  PASS  equiv        6 of 6 items passed, 45 s
  ERROR constrained  0 of 1 items passed, 6 s
          error run: extraction found no routed net

Equivalence proved the 19,026 registers of the synthesized netlist and
passed with the 72 spare flip-flops, which nothing reads, beside them. The
whole run's timing needs routed wires. The early run (``--early`` on the
same DEF, ideal clocks and no parasitics) passed lock, placement, sdc,
exceptions and constrained (19 of 19) in both modes. It passed in the same
way on a copy of the DEF with every spare clock pin moved onto its group's
tie net, so the early run does not show an unclocked spare flip-flop, and
the trial cannot rest on it.

Open
----

``make check-rules`` fails on spares-1 with one trunk net off the clock
layers, which the flow's second route of such nets did not mend::

  rules: clock net clknet_6_14__f_clk runs on M5 from (265.740, 88.464) to (265.740, 88.524)
  rules: clock_layers          3  wires off M6 M7 on 1 of 614 clock nets above the leaf level, 0.160 um

The wire lies 1.1 um from the net's leaf buffer at (264.55, 88.29), beside
group ``spare_7_2`` and two clock gate copies. Route-20 and the variant
without spare flip-flops pass. The cause is not established.

The whole run's constraint check on the routed layout, with the spare
clock pins on the tree and with them tied, was not run, since other
partial sign-offs held the machine.
