First passing bench
===================

Run ``bench-1`` is the first in which all twelve runs of the top-level
testbench end in BENCH PASS, built as the sign-off command builds it
(Verilator, about 3.5 minutes) and run in about 4 seconds together. The
mutants check then caught 26 of 30 mutants over all modules and passed in
control logic (``signoff run --only lock,design,bench,mutants``, about 10
minutes).

Workload figures::

  FIGURE store_page_cycles 128
  FIGURE load_page_cycles 134
  FIGURE hit_cycles 6
  FIGURE full_page_cycles 140

Before it, every run failed on two causes. The bench judged the ports quiet
from the second edge of a reset, where two synchronizer stages and registered
outputs give the third; the interface was corrected and the bench follows it.
The netlist that the mutants check reads lost the strobes of every STT and
link write, because the synthesis front end read a variable part-select
target in the store engine as zero; the strobes are now formed by shifts.
Survivors of the first draw were answered by three tests: register port
outputs move only on clk_reg edges, a register reset sets the same clk_reg
phase whatever the phase before it, and a FREE of a page that left the cache
leaves it absent.

The load figure misses 128 because a cold LOAD enters the load engine only
about two pages before its data is due: the eight response tags are mostly
held by STOREs, so a walk of about 350 cycles is not hidden. The load
engine alone streams cold six-sector pages at 128.0 cycles in its unit
bench. Four mutants survive: a reset of the link cache's result valid, a
clock enable of the data SRAM, one strobe bit that only shows with sector
numbers above 65,535, and a cache fill by a FREE in walk slot 1.
