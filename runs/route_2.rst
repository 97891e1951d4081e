First whole sign-off run
========================

Run ``route-2`` built the RTL of the start of the second working session
(commit ``a0e4c40``, before RTL freeze) from synthesis to GDS with
``make final`` on 8 threads, and the whole ``signoff run`` then ran on it
to the end (43 minutes, about 30 GB at most). The project's own checks ran
on the same routed DEF.

================ ============ ========= ========== ========= ==================
Stage            Setup SS     Hold SS   Setup FF   Hold FF   Other
================ ============ ========= ========== ========= ==================
detailed place   +97.8        \-        \-         \-        57% utilization
clock tree       +35.2        +26.4     +292.2     +14.7     61% utilization
global route     +39.4        +29.3     +275.0     +11.6
detailed route   +51.5        +22.3     +289.1     +6.2      0 DRC violations
ECO              +50.3        +34.6     +286.7     +15.2     0 DRC violations
================ ============ ========= ========== ========= ==================

Slack is in ps from the flow's own timer, and TNS is 0 in every setup
column. Synthesis gave 74,601 cells and 17,278 registers, and the core is
417.96 x 104.49 um at 52.00%. The ECO's first round left 5 slew misses and
its second none.

Sign-off's verdict was FAIL, with 25 checks passed::

  FAIL  drc          rule/M6.W.2: 351 of 'Max. vertical width of M6 : 640nm'
                     rule/V7.M7.EN.1: 64 of 'Min. enclosure of V7 by M7 on at
                     least two opposite sides : 11nm'
  FAIL  electrical   the two slew rows of the pending list had nothing left
                     to hold (the misses of route-1 are gone)
  OPEN  goals        bench_load_page_cycles: 134 (at most 128)
  ERROR record       runs/signoff.csv has no row for cps
  PASS  slack        setup +56.5 ps (SS), hold +14.9 ps (FF)
  PASS  coverage     lines 98.4%, branches 96.7%
  PASS  mutants      86.7% of all mutants, 90% of control mutants caught
  PASS  ir           1.10% (VSS), 0.78% (VDD), at most 3%

Clock skew was 51.6 ps and the port registers' skew 28.7 ps; power in the
workload was 90.3 mW, 61.5 mW of it in the SRAMs (an estimate, since their
Liberty is typical only).

Own checks on the routed DEF: scan shift passed on all eight chains (2,159
to 2,160 flops); utilization 52.00% and SLVT 2.21% met; clock slew within
limits in both modes and all three corners; the four-state reset check
passed on the RTL and on the netlist from three random starts, and failed
on the netlist from X, as listed in the pending file. The rule check
counted 274 wires off M6 and M7 on 46 of the 901 trunk and branch nets
(47.8 um), and zero for spacing, padding and the blocked M7 tracks.

Cause and fix
-------------

Both DRC rules and most of the clock wires came from the power grid's
stacks between the M5 and M8 straps. Each stack filled the whole overlap
of a 0.12 um M5 strap and a 1.6 um M8 strap with 20 rows of cuts, so its M6
pad stood 1.54 um tall, against M6's width limit of 0.64 um. A clock wire
on M6 with double spacing could not pass a pad on its track, and the
router took it down to M4 under the M5 strap, which gave the groups of
wires 5.6 um apart (the M5 strap pitch) in the rule check. The connection
now has at most seven rows, which leaves pads 0.52 um tall.

A trial of the whole flow with that change (``pdn-try``) met setup by
+73.4 ps and hold by +33.4 ps (SS) and +13.8 ps (FF) after the ECO, passed
sign-off's DRC (``--only drc``, on the 95 windows that the command drew),
and left 17 wires off M6 and M7 on 7 of 803 nets (1.6 um). Those are pin
escapes 1 to 2 um from the outputs of a cluster of the load engine's clock
gates, beyond the 1 um that the rule allows for the descent to a pin, and
stay listed. Static IR drop was not measured on the trial.
