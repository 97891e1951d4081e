First routed pass
=================

Run ``route-1`` took the placed block of ``place-1``, resynthesized from the
RTL of about 01:28, through the clock tree, global and detailed routing, an
ECO on the routed database, fill and the GDS merge (``make final``, about 3
minutes on 8 threads, 3.3 GB at most). Hold uncertainty is 8 ps, with a
repair margin of 15 ps.

================ ============ ========= ========== ========= ==================
Stage            Setup SS     Hold SS   Setup FF   Hold FF   Other
================ ============ ========= ========== ========= ==================
detailed place   +81.0        \-        \-         \-        57% utilization
clock tree       +53.8        +13.8     +330.8     +12.7     62% utilization
global route     +18.8        +25.6     +291.0     -2.3
detailed route   +49.7        +16.9     +288.3     +9.8      0 DRC violations
ECO              +53.2        +29.2     +294.3     +15.6     0 DRC violations
================ ============ ========= ========== ========= ==================

Slack is in ps, TNS is 0 in every setup column. The final block holds
120,125 cells before fill (27,862 um2, 64% utilization); hold repair added
about 18,300 buffers at the tree and 4,000 in the ECO, because the timer sees
up to 158 ps of setup skew, with clock gates about 106 ps ahead of their
registers. The tree has 1,026 LVT buffers for 17,278 sinks, with double
spacing on the 633 trunk and branch nets, and the SRAM clock pins hang on the
register tree.

Global routing reported about 2,750 gcell edges over the capacity left after
the 25% reserve, all with free tracks by the router's own count, and detailed
routing then finished with no violation.

Sign-off's slack and electrical checks on this database
(``--only slack,electrical``)::

  PASS  slack       setup +54.7 ps, hold +14.8 ps
  FAIL  electrical  slew/func/SS: 5 pins over; worst load_slew33893/A 0.4738 ns (at most 0.32)

Slew on the scan-enable pins had been invisible to the flow's repair,
because case analysis holds ``scan_en`` constant; the electrical repair now
frees that port first. The ECO's second round took the slew misses to 2.

The project's rule check on the routed DEF counts 18 short clock wires on M4
and M5 on 3 trunk and branch nets, and zero for spacing, padding and the
blocked M7 tracks. Their cause was not found in this session.

A whole ``signoff run`` was started on this database. At the time of this
record it had passed lock, placement, size, design, grid, equiv, crossings,
lvs, bench, rtl, parasitics, slack, corners, power, macros, routing and ir,
and failed structure (constant outputs not yet allowed), coverage (a
testbench null handle) and electrical (2 slew pins). The SRAM cells are
empty in the GDS because the kit ships no layout for them.
