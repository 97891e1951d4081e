Release 1.1 candidate: sign-off of the ECO
==========================================

Run ``route-11`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit
``5cecbca`` in the ECO's own worktree, not in a clean clone: make found
every stage's inputs unchanged in content and reused release 1.0's build
and the ECO's fourth attempt (runs/eco_1.rst), then ran
``signoff run signoff/cps_eco.toml --record`` and the project's checks on
the ECO's layout. That worktree has no lock folder beside it, so the lock
check had nothing to compare. The release bars (``--release``) were not
run, since the sign-off failed.

Sign-off's verdict (35 minutes)::

  SIGNOFF FAIL cps_eco (not signed off): 26 passed; failed: structure,
  clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

  FAIL  structure    6 of 7 items passed
        fail undriven: 1 undriven nets and pins not listed under [[allow]]
        what = "undriven": _093235_.A
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 95.024 ps (at most 60),
        u_store_engine/next_ptr[5]$_DFFE_PP_/CLK; 43 of 19000 pins over
  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 3324 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        8 of 8 items passed

Everything that judges the function passed on the patched RTL and on the
ECO's netlist: the twelve bench runs, the gate-level runs of the
synthesized and the routed netlist from random and all-ones starts,
coverage, mutants, and equivalence of the routed netlist to the patched
RTL (equiv and rtl). The layout is routed clean (routing, drc, lvs), meets
setup and hold at every corner and holds every frozen class, with the
3,324 removed cells as its only placement changes and no cell moved.

The two misses come from two gaps of the ECO's netlist stage. The patch
removes the register ``u_store_engine/oldest_seen``; one inverter of
release logic that read it (``_093235_``) stays, because the gate it
drives is still read, and its input is left without a driver. The
equivalence proof reads an undriven net as 0, so a tie-low cell there is
the fix. The 96 clock gates that the ECO copies from the patched netlist
drive their registers directly, with no leaf buffers, and their clock pins
see up to 95 ps of slew at TT against 60.

Before and after
----------------

================================ ================ ================
Figure                           route-7 (1.0)    route-11 (1.1)
================================ ================ ================
setup, func SS                   +38.8 ps         +49.6 ps
setup, func TT / FF              +165.5 / +237.8  +196.2 / +263.3
hold, func FF                    +11.1 ps         +10.5 ps
hold, func TT / SS               +18.0 / +32.0    +18.0 / +27.6
setup, shift SS                  +717.1 ps        +679.0 ps
clock slew, TT                   32.7 ps          95.0 ps (fails)
clock skew, SS                   42.6 ps          84.8 ps
port skew, SS                    22.8 ps          20.7 ps
IR drop                          2.51%            2.51%
router violations                0                0
coverage, lines / branches       98.6% / 97.0%    99.1% / 97.8%
mutants, all / control           96.7% / 95%      96.7% / 100%
throughput (store, load, hit,    128, 128, 6,     128, 128, 6,
eight-sector)                    136              136
synthesized cells                81,230           80,408
placed cells                     102,218          107,117
standard-cell area               16,016 um2       16,526.5 um2
wire length                      1,166 mm         1,304 mm
power in the workload            91.4 mW          91.6 mW
cells added / removed            \-               8,223 / 3,324
cells resized / moved            \-               0 / 0
nets rerouted                    \-               21,549
================================ ================ ================

The [frozen] figures are within the goals that signoff/cps_eco.toml
derives from the patch's 6,128 copied cells: at most 9,192 added, 6,128
removed and 36,768 nets rerouted. The die, the core, the pins and their
order are release 1.0's. ``--record`` wrote route-11's figures to
runs/signoff.csv under ``cps_eco``; they are those of a failing layout and
will be written again by the run that signs release 1.1 off.

Worst paths
-----------

Printed by scripts/worst_paths.py from this run's timing reports:

=============== ========= ====================================== ==========================================
Check           Slack     Startpoint                             Endpoint
=============== ========= ====================================== ==========================================
setup, func SS  +49.6 ps  ``u_decompressor/offset_q[6]``         ``u_decompressor/offset_q[5]``
hold, func FF   +10.5 ps  ``u_csr/w_data[8]``                    ``u_csr/w_data[6]`` (scan in)
setup, shift SS +679.0 ps ``reg_rst_n`` (input)                  ``u_clock_reset/u_reg_sync_core/stage1_q``
hold, shift FF  +10.5 ps  ``u_csr/w_data[8]``                    ``u_csr/w_data[6]`` (scan in)
=============== ========= ====================================== ==========================================

The worst setup path is now release logic that the ECO did not touch: the
decompressor's group loop, in which the bit offset selects the next code
vector and its lengths add up to the next offset in one cycle (27 cells,
two full-adder chains). The ECO's repair sped up route-7's worst path, the
``m_axi_wready`` input into an AXI4 master clock gate, past it. The worst
hold path is a scan connection in the register domain: the QN output of
one CSR register straight into its neighbour's scan input, with the
capturing register's clock 28 ps later.

Own checks
----------

======================== ========================================== ========
Check                    Result                                     Verdict
======================== ========================================== ========
scan shift               chains of 2,369 to 2,399 flops; chain 7    fail
                         shifts right, chains 0 to 6 shift unknown
                         bits
four-state reset         patched RTL from X, routed netlist from X  pass
                         and three random starts
utilization and Vt mix   53.99% of the synthesized netlist, 94.35%  pass
                         placed; SLVT 3.46% of 106,940 logic cells
clock slew               76.0 ps at FF, more at SS and TT, on the   fail
                         copied gates' registers (limit 75 ps)
manufacturing rules      one clock net 0.192 um on M5               fail
port nets                none over 25 um; clk to its root buffer    pass
                         alone (50.0 um)
throughput figures       128, 128, 6, 136 (bound 136)               pass
power feed points        270 points agree with the straps           pass
equivalence              patched RTL to its synthesized netlist,    pass
                         that netlist to the ECO's routed one:
                         EQUIVALENT
hand-off views           CHECK VIEWS PASS, worst -1.28 ps against   pass
                         2 ps (``m_axi_wdata[229]`` setup)
======================== ========================================== ========

The views' fault case (a double-OCV view that the read-back must refuse)
was still running when this record was written. The scan chains
that fail hold the registers that the ECO put behind its copied clock
gates; the probable cause, not yet confirmed, is that the copies take
their test enable from the patched netlist and not from ``scan_mode``,
as the release's gates do, so they do not open in shift mode.

The picture runs/eco_routed.png shows the ECO's layout with the 8,223
added cells in red (``make eco-picture``): the changed logic of the
command front end, the free stack and the store and load engines above
the macro row, and the repair buffers around it.

Next
----

- A tie-low cell for an input left undriven by a removed register.
- Leaf buffers or sizing for the copied clock gates, and clock slew
  repair after the copy.
- The copied gates' test enable from ``scan_mode``.
- The clock nets routed first in the ECO's detailed routing, as in the
  next re-implementation's flow patch.
- Then ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone and the
  release bars.
