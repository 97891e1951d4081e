The 4:1 outline at main's head
==============================

Run ``route-31`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` in
main's build folder (build/cps) at commit ``2d74751``, with no other
sign-off beside it (a CI run on a clean clone ran beside its second half).
The build's layout stages were made from synthesis at ``29f7363`` on 4
threads; the merge of the procedure bench changed ``rtl/cps_cmd.sv`` by an
assertion only, synthesis gave the same netlist byte for byte, and no
layout stage ran again. It is the 4:1 outline with release 3.0's shared
flow: the clock gates at their plain sizes and the recover stage that
retries a downsizing it took back (it was not needed here: the first
downsizing saved 89.2 um2). Its figures are runs/signoff.csv's rows of
``cps_1ghz`` from commit ``01f815f``::

  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS cps_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on its layout: scan shift through the eight chains,
the four-state reset (RTL and netlist from X and three random starts),
layout figures (SLVT 4.10%), clock slew in both modes at three corners
(worst 59.2 ps at SS on a clock gate's pin, 0 of 23,175 pins over 75 ps),
rules (six counts zero), bench figures, power feed points (270), port nets
(none of 1,491 over 25 um), outline against release 1.1's table and ratio,
spares (worst reach 23.85 um), gate enables (0 paths), the procedure
bench's six runs, three equivalence jobs EQUIVALENT, and the views read
back at -1.09 ps (``m_axi_wdata[123]`` setup, tolerance 2 ps) with the
fault case refused.

Worst paths
-----------

From the sign-off's timing (scripts/worst_paths.py):

============== ======== ========================================= =============================================
Check          Slack    Start                                     End
============== ======== ========================================= =============================================
func SS setup  +31.3 ps ``u_decompressor/offset_q[6]``            ``u_decompressor/offset_q[7]``
func FF hold   +8.1 ps  ``u_tec/result[11]``                      ``u_tec/write_data_line[32]``
shift SS setup +548.7   ``reg_rst_n``                             ``u_clock_reset/u_reg_sync_core/stage1_q``
               ps
shift FF hold  +8.1 ps  as func FF
============== ======== ========================================= =============================================

Against release 2.1
-------------------

=============================== ========================== ==========================
Figure                          route-21 (release 2.1)     route-31 (main's head)
=============================== ========================== ==========================
power in the workload, TT       88.7 mW                    81.9 mW
cell area (no SRAMs)            15,533.6 um2               14,986.3 um2
setup slack, SS                 +27.1 ps                   +31.3 ps
hold slack, FF / TT / SS        +7.7 / +12.8 / +22.6 ps    +8.1 / +14.3 / +21.2 ps
clock buffers / DC clock gates  1,113 / 1,185              670 / 0
clock power (sign-off)          15.5 mW                    8.6 mW
clock skew (sign-off)           31.7 ps                    41.5 ps
skew at port registers          12.4 ps                    13.7 ps
clock slew at TT (sign-off)     26.1 ps                    29.3 ps
placed cells                    95,856                     95,522
wire length                     966 mm                     962 mm
IR drop                         1.85%                      1.67%
SLVT share                      3.69%                      4.10%
=============================== ========================== ==========================

The clock gates at ICGx1 to ICGx5 load the leaves with 2.1 fF clock pins
in place of 5.8 fF, which takes the clock power down by 6.9 mW and the
area by 547 um2. The tree builder made its small tree here (670 buffers),
and the skew rose from 31.7 to 41.5 ps, within sign-off's bounds; the
setup margin that the recover stage keeps is unchanged.

Power by group at TT in the workload (``make power-breakdown``) and hold
buffers by class at FF (``make hold-report``):

===================== ============== ==============
Group                 route-21       route-31
===================== ============== ==============
SRAM estimates        49.41 mW       49.41 mW
SRAM clock pins       1.80 mW        1.80 mW
SRAM data pins        0.12 mW        0.12 mW
clock buffers         12.18 mW       6.42 mW
clock gates           3.31 mW        2.13 mW
register clock pins   8.32 mW        8.32 mW
register data         3.06 mW        3.07 mW
logic                 9.27 mW        9.32 mW
hold buffers          0.13 mW        0.12 mW
leakage               1.15 mW        1.14 mW
total                 88.73 mW       81.86 mW
===================== ============== ==============

====================== ========== ==========
Hold buffers, FF       route-21   route-31
====================== ========== ==========
port input             1,282      1,320
scan under one gate    412        277
scan across gates      680        595
register pairs         60         53
total                  2,434      2,245
====================== ========== ==========
