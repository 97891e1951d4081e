Whole sign-off after the clock slew ECO
=======================================

Run ``route-5`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit
``44e3061`` in the clone of ``route-4``: only the ECO stage and what follows
it ran again, since the earlier stages' inputs were unchanged. The ECO
upsized one leaf buffer (``clkbuf_leaf_522_clk``, BUFx4 to BUFx12f) and
left setup at +56.6 ps and hold at +33.9 ps (SS) and +15.2 ps (FF) in the
flow's own timer, with 0 routing violations. The run wrote runs/signoff.csv,
which the record check compares with later runs.

Sign-off's verdict::

  SIGNOFF OPEN cps (not signed off): 27 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

  PASS  slack        setup +66.5 ps (func, SS), hold +14.7 ps (func, FF)
  PASS  clocks       slew/func/TT: 40.317 ps (at most 60); port_skew/func/SS/clk:
                     0.014466 ns (at most 0.0588), 0 of 1708 port registers over
  PASS  drc          0 judged; 42,743 markers in 13 rules that stock blocks
                     break too
  PASS  ir           drop/VSS 1.7867 % (at most 3), drop/VDD 1.0164 %
  PASS  coverage     lines 98.4%, branches 96.7%
  PASS  mutants      90% of all mutants, 95% of control mutants
  OPEN  goals        bench_load_page_cycles: 133 (at most 128)

Power in the workload was 90.1 mW, 61.4 mW of it in the SRAMs, whose
figures are estimates. The block holds 106,787 placed cells, 15,681 um2 of
standard cells and 930,790 um of wire.

Own checks on the routed DEF:

======================== ========================================== ========
Check                    Result                                     Verdict
======================== ========================================== ========
scan shift               8 chains of 2,159 and 2,160 flops          pass
four-state reset         RTL from X and netlist from 3 random       fail
                         starts pass; netlist from X fails
utilization, Vt mix      51.99%; SLVT 0.92%                         pass
clock slew               worst 88.6 ps (SS), 58.9 ps (TT), 48.6 ps  pass
                         (FF); the SDC sets no clock-path limit
manufacturing rules      every count zero                           pass
routed equivalence       EQUIVALENT, register by register           pass
throughput figures       see below                                  fail
======================== ========================================== ========

``check-bench-figures`` failed in this run for the fault found in
``route-4``, which the commit after ``44e3061`` corrects; it was run again
on the same build at that commit, and gave store 128, load 133, hit 6 and
eight-sector pages 137 against the bound of 136. The four-state and
eight-sector misses are listed in signoff/pending.
