First synthesis at 8 and 4 lanes
================================

The first complete RTL was synthesized at both lane counts that the
requirements accept, to choose the one nearest the planned 50,000
instances. Both runs used the slow corner (LVT flops, RVT and SLVT logic),
scan-capable flops only, the register policy that keeps every register of
the RTL, and clock gates on enables of 16 bits or more.

========== ========= ========= =========== ============ ========= =====
LANES      Instances Registers Clock gates Inverters    Area um2  SLVT
========== ========= ========= =========== ============ ========= =====
8          73,426    16,648    963         14,299       22,180.0  1.5%
4          69,920    16,778    969         14,393       21,760.2  1.7%
========== ========= ========= =========== ============ ========= =====

The areas include the eight SRAMs at 11,229.4 um2 by their Liberty views
(11,475.2 um2 by their LEF outlines), so the standard cells take
10,950.5 um2 at 8 lanes and 10,530.8 um2 at 4. The instance counts include
the eight SRAMs.

Four lanes is nearer 50,000 instances, but only by 3,500 cells (5%), and
both counts lie 40 to 47% above the estimate. The lane count moves little
because the compressor and decompressor are a small part of the block: the
256-bit page, sector and AXI4 data paths, the staging buffers' register
sides and the four walk slots of the load engine do not scale with LANES.
About 14,300 inverters come from the flops themselves: every ASAP7 flop
with a scan twin drives QN alone, and the registers keep the polarity of
the RTL for the equivalence check. Four lanes also halve the throughput
(256 cycles a page against the 128 of the requirements). The flow defaults
to LANES=8 until the architects decide.

Estimated slack at synthesis was 7 ps at 8 lanes and 8 ps at 4 (the
synthesis estimate of wires and clock tree). Its latest paths were in the
decompressor's group loop (8 lanes) and from the load engine into the
decompressor's offset (4 lanes).

Clock gating at 4 bits or more per gate, tried first at 8 lanes, gave
2,172 gates, 74,682 instances and 22,589.0 um2, so the threshold was
raised to 16 bits: fewer gates for the clock tree and 1.8% less area.

Commands, from the project's root::

  make synth LANES=8 BUILD=build/lanes8
  make synth LANES=4 BUILD=build/lanes4

Each took 13 s and 0.9 GB on 8 threads.
