Release 2.1: power by group of route-20
=======================================

Release 2.0's release run ``route-20`` draws 106.97 mW at TT in the
bench's workload (sign-off's ``power_mw``, run on the final DEF
``5ab3e61c...``). The table splits that figure into the groups that the
plan's levers act on. It was made by ``make power-breakdown`` on that
layout and the release bars' sign-off run, with the SRAM duties from
``make sram-duty`` on release 2.0's RTL. Nothing of the design was
changed.

Method
------

``scripts/power_breakdown.tcl`` reads the kit's TT Liberty, the sign-off
run's SRAM models, the final DEF, the run's TT SPEF and port loads, and
the activity that the run took from the workload, and reports the power
of every instance twice. The first pass repeats sign-off's figure
instance by instance. In the second pass every pin outside the clock
network keeps its duty but has no transitions, so the internal power
left in a register or an SRAM is that of its clock pin. The clock
network is the set of cells that sign-off's power check grouped as
clock. ``scripts/power_breakdown.py`` then sorts the instances:

- registers: the clock pin is the second pass, the data part the rest of
  the register's internal power and the switching of its output net,
- clock buffers and clock gates: the whole cell, with the switching of
  the clock nets that they drive (the register clock pins' capacitance
  is charged there),
- hold buffers: instances named ``hold`` with a number, as the hold
  report names them,
- logic: every other standard cell,
- SRAMs: the clock pin from the second pass, the data pins the rest,
  plus the specification's per-macro estimates, which sign-off adds to
  the Liberty figures (the limits file's ``power.macro_mw``),
- leakage: a group of its own, shown by group in the last column.

The timer weighs a register's clock-pin tables by the state of D, SE, SI
and QN, and the second pass keeps those states' probabilities. The
energy of an edge that changes the output is charged to the output
transition, so it counts as data. A clock gate's enable pin counts with
the gate. The split rests on the kit's TT tables at the slews of the
run's parasitics, and on sign-off's activity, which has no glitches.

The groups of ``route-20`` at TT in the workload (32,345.75 ns). Each
group is dynamic power, and leakage is a group of its own, split by group
in the last column:

======================= ====== ======== ====== ============
Group                   Cells  mW       %      Leakage mW
======================= ====== ======== ====== ============
SRAM estimates          8      49.410   46.19  \-
SRAM clock pins         8      21.520   20.12  1.031
SRAM data pins          8      0.118    0.11   \-
clock buffers           690    9.778    9.14   0.003
clock gates             1,340  3.056    2.86   0.010
register clock pins     19,026 8.817    8.24   \-
register data           19,026 3.036    2.84   0.054
logic                   72,491 9.635    9.01   0.061
hold buffers            7,899  0.446    0.42   0.001
leakage                        1.159    1.08
total                          106.974  100.00
======================= ====== ======== ====== ============

The clock buffers and gates carry 7.353 mW of switching on the clock
nets, most of it the register and SRAM clock pins' capacitance. The SRAM
clock pins are the Liberty's 1.345 pJ on each edge, 2.690 mW a macro,
the same in each of the five models that the run read. The register
clock pins average 0.46 uW. The 5,947 registers above 1 uW are those on
the ungated clock (mostly 1.1 to 1.3 uW each) and take 7.04 mW together,
and the 13,079 behind clock gates take the other 1.78 mW.

The registers that synthesis keeps on hold multiplexers (its clock
gating exceptions) are 1,458 registers drawing 2.288 mW, 1.757 mW of it
at their clock pins. The script finds the hold multiplexer ahead of
1,409 of them (the cell behind the D pin's buffers that reads the
register's own output), which draw 0.149 mW. The output buffers'
``back_data_q`` registers are 650 more, 0.449 mW with 0.250 mW at their
clock pins. That is 0.38 uW a register against about 1.2 uW on the
ungated clock, so their clock is gated already.

From ``make power-breakdown``::

  register clock pins: 19026 registers, 0.46 uW a register
  hold-multiplexer registers: 1458 registers, 2.288 mW of which clock pins 1.757 mW
  hold multiplexers found: 1409 cells for 1409 of 1458 registers, 0.149 mW
  sign-off power_mw 106.974 (internal 41.156, switching 15.249, leakage 1.159, macro 72.079)
  POWER BREAKDOWN PASS groups 106.974 mW against sign-off 106.974 mW, +0.000 mW (tolerance 0.05 mW)

The first pass matches sign-off's own per-instance table exactly on all
101,454 cells, and the groups add up to sign-off's figure to the third
decimal. Nothing is left unexplained at this level, since every group is
a sum of sign-off's own instance figures. The split inside a cell (clock
pin against data) is the only figure that the second pass adds.

The groups add up to sign-off's figure within the script's tolerance of
0.05 mW.

SRAM duty
---------

``make sram-duty`` runs the locked bench's ``+test=workload`` on
release 2.0's RTL under ``scripts/sram_duty.sv``, which counts the clock
edges at which each SRAM's ``ce_in`` is high. The run passes and takes
32,346 cycles (the bench's own count is the same). The duties equal the
duty of ``ce_in`` in the activity that sign-off took from the routed
netlist.

=================== ================ ========== ======= ==============
SRAM                Model            CE cycles  Duty    Clock mW saved
                                                        at most
=================== ================ ========== ======= ==============
store staging even  fakeram7_64x256  4,988      15.42%  2.275
store staging odd   fakeram7_64x256  4,986      15.41%  2.275
free stack          fakeram7_256x32  0          0.00%   2.690
tag                 fakeram_256x128  1,477      4.57%   2.567
data                fakeram7_256x256 1,446      4.47%   2.570
link cache          fakeram_256x64   1,610      4.98%   2.556
load staging even   fakeram7_64x256  3,502      10.83%  2.399
load staging odd    fakeram7_64x256  3,502      10.83%  2.399
total                                                   19.731
=================== ================ ========== ======= ==============

The free stack's SRAM is never enabled in the workload, since the stack
never spills or refills there.

Levers
------

What each lever of the plan can save at most on these figures, against
the goal of 94.0 mW (13.0 mW below ``route-20``):

================= ========= ===============================================
Lever             At most   Basis
================= ========= ===============================================
SRAM clocks       19.7 mW   each macro's 2.690 mW times the cycles with chip
                            enable low; a coarse enable that stays open
                            longer, and the new gates and buffers, take
                            some of it back
idle registers    2.2 mW    the clock pins of the 1,458 hold-multiplexer
                            registers (1.757 mW) and of ``back_data_q``
                            (0.250 mW), and the 1,409 multiplexers
                            (0.149 mW), if every one were stopped in every
                            cycle; both page ports stream in the workload,
                            so the load enables' duty decides the real
                            figure
hold buffers      0.45 mW   every hold buffer removed; the plan's 4,000 of
                            7,899 are about 0.23 mW
sizing            pending   the recovery trial on the routed database
================= ========= ===============================================

The SRAM clocks alone reach the goal with 6.7 mW to spare if the gates
open on the chip-enable cycles only. The idle registers and the hold
buffers give under 2.7 mW together.

Not measured
------------

- Glitch power. The activity comes from a zero-delay simulation, so
  neither sign-off nor this breakdown has it.
- The SRAMs' own power. The estimates are the specification's fixed
  figures, which sign-off adds whatever the duty, and the clock and data
  pins are the models' Liberty. Both are estimates.
- The load-enable duty of the hold-multiplexer registers, which sizes
  the idle-register lever. Only their clock pins and multiplexers were
  measured.
- The 49 hold-multiplexer registers whose multiplexer the script does
  not find, and the power of the D-pin buffers between multiplexer and
  register, which stay in logic or hold buffers.
- The split holds for the corner, mode and activity of the sign-off run
  named. No other corner or test was run.
