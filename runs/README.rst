Runs
====

Each row is a run that reached the stage named, at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty. Slack before
the clock tree is with ideal clocks. Area is the placed standard-cell
area without the SRAMs (11,693.6 um2 inside the core). DRC is the
router's count, or sign-off's judged markers for a run that reached it.

============ ============== ========= ======== ====== ========= ===== ========= ===========
Run          Stage          WNS (ps)  TNS (ps) Hold   Overflow  DRC   Area um2  Record
============ ============== ========= ======== ====== ========= ===== ========= ===========
synth-first  synthesis      \-        \-       \-     \-        \-    10,950    synth_first
place-1      detailed place +81.0     0        \-     \-        \-    13,138    place_1
route-1      ECO, GDS       +53.2     0        +15.6  see rec.  0     16,168    route_1
route-2      sign-off       +50.3     0        +15.2  see rec.  415   15,872    route_2
pdn-try      ECO, GDS       +73.4     0        +13.8  see rec.  0     15,775    route_2
route-3      ECO, GDS       +56.6     0        +15.2  see rec.  0     15,635    bench_2
route-4      sign-off       +56.6     0        +15.2  see rec.  0     15,635    route_4
route-5      sign-off       +56.6     0        +15.2  see rec.  0     15,681    route_5
route-6      sign-off       +38.8     0        +11.1  see rec.  0     16,016    route_6
route-7      release        +38.8     0        +11.1  see rec.  0     16,016    route_7
route-8      sign-off       +76.2     0        +11.1  see rec.  0     15,983    route_8
route-9      sign-off       +76.1     0        +11.1  see rec.  0     15,840    route_9
route-10     ECO, GDS       +78.1     0        +11.3  see rec.  0     15,797    route_10
eco-1        ECO, sign-off  +49.6     0        +11.1  see rec.  0     see rec.  eco_1
route-11     sign-off       +49.6     0        +10.5  see rec.  0     16,527    route_11
route-12     release        +49.6     0        +8.2   see rec.  0     16,512    route_12
timing-1ghz  timing         -148.0    see rec. \-     \-        \-    \-        timing_1ghz
route-13     ECO, GDS       +37.3     0        +11.2  \-        0     see rec.  route_13
route-14     ECO, GDS       +4.4      0        +10.6  \-        0     see rec.  route_13
route-15     part sign-off  +63.5     0        +11.1  \-        0     see rec.  route_13
route-16     ECO, GDS       +41.5     0        +11.3  \-        0     see rec.  route_16
route-17     part sign-off  +49.4     0        +11.2  \-        0     see rec.  route_16
route-18     ECO (stopped)  \-        \-       \-     \-        \-    \-        route_16
route-19     ECO, GDS       +46.7     0        +10.3  \-        0     see rec.  route_16
route-20     release        +51.7     0        +10.1  see rec.  0     15,947    route_20
rebuild-1.0  release        +38.8     0        +11.1  see rec.  0     16,016    releases
rebuild-1.1  release        +49.6     0        +8.2   see rec.  0     16,512    releases
rec-trial    part sign-off  +25.0     0        +6.8   \-        0     15,549    recovery_trial
rec-1        part sign-off  +23.1     0        +4.7   \-        0     15,259    rec_1
rec-2        part sign-off  +23.1     0        +5.1   \-        0     15,263    rec_1
rec-3        part sign-off  +23.1     0        +6.0   \-        0     15,269    rec_1
spares-1     ECO, GDS       +40.8     0        +11.2  \-        0     16,074    spares_1
sram-clock-1 part sign-off  +43.2     0        +8.2   \-        0     15,904    sram_clock_1
rebuild-2.0  release        +51.7     0        +10.1  see rec.  0     15,947    releases
int-1        ECO, GDS       +26.1     0        +7.1   \-        0     see rec.  route_21
int-2        ECO, GDS       +61.9     0        +7.1   \-        0     15,620    route_21
int-3        ECO, GDS       +25.7     0        +8.0   \-        0     15,534    route_21
route-21     release        +27.1     0        +7.7   see rec.  0     15,534    route_21
route-31     sign-off       +31.3     0        +8.1   see rec.  0     14,986    route_31
route-32     release        +26.1     0        +7.6   see rec.  0     15,073    route_30
route-33     sign-off       +26.1     0        +8.1   see rec.  0     15,043    route_33
route-34     release        +22.4     0        +8.0   see rec.  0     15,105    route_33
============ ============== ========= ======== ====== ========= ===== ========= ===========

Runs from timing-1ghz on are at the grade's 1.000 ns; route-13 to
route-19 and spares-1 give the flow's own slack (sign-off's for the
partial runs route-15 and route-17). Bench runs are recorded in bench_1 to bench_6 and
procedure_1.
signoff.csv holds the
main figures of route-7, the release 1.0 run, written by ``signoff run
--record`` (they equal route-6's), under ``cps``, and those of route-12,
the release 1.1 run on the ECO's layout, under ``cps_eco`` (in place of
route-11's), and those of route-20, the release 2.0 run, under
``cps_1ghz``, now route-34's, the release 2.2 run, and those
of route-33, the 2:1 layout at main's head, under ``cps_1ghz_2to1``; the sign-off's
record check compares later runs of each configuration with them.
