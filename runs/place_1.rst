Placement at 8 lanes
====================

Run ``place-1`` took the RTL of the first full bench pass through
synthesis, the floorplan, the scan flop swap, global placement, scan
stitching and detailed placement (``make ci-flow``, 8 threads, 4 minutes
17 seconds). Synthesis gave 75,600 cells and 17,278 registers
(22,533.8 um2 with the SRAMs). The floorplan made a core of 418.18 by
104.76 um at 52.00% utilization, and placement with repair ended at 56.7%.
Eight chains of 2,159 to 2,160 flops were stitched, and 990 clock gates
take ``scan_en`` on their test enable.

Slack at the slow corner, with ideal clocks, after placement and repair::

  wns 81.0 ps
  tns 0.0 ps
   81.0  u_cmd/head_tag[2] -> u_free_stack/held[27]
   82.7  u_decompressor/offset_q[7] -> u_decompressor/offset_q[6]
   91.2  u_decompressor/offset_q[7] -> u_decompressor/offset_q[7]

The worst path runs from the command front end's oldest tag through the
store engine's pop logic into the free stack's top registers, and the next
ones are the decompressor's group loop, which the architecture names as a
known long path. The dictionary loop of the compressor has 145.7 ps in
hand. Synthesis estimated -190 ps before repair, by fan-out wires alone.

Spreading every cell by one site in global placement gave +81 ps against
+52 ps without it. Letting repair move flops to RVT had cost most of the
flops' LVT, so flops and clock gates are now held in LVT.

The placed-design check passed all nine of its items (utilization,
outline, macro row and orientation, halos, pin sides, chains, layers,
blocked M7 tracks, padding). Equivalence of the synthesized netlist with
the RTL, and of the stitched layout with the synthesized netlist, both
came out equivalent, with RTL X values taken as free (the store engine
reads its three-entry page records with a two-bit index). ``signoff run
--early`` on the placed DEF gave PARTIAL with its five groups passing.

Not checked at this stage: hold, clock skew and slew (no tree yet),
routing and IR drop.
