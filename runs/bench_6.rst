Bench-6: release 1.1, answers to the review of the changed sections
===================================================================

A review of the interface and specification sections that release 1.1
changed reported eleven points (design review, rows 30 to 40). Each was
checked against the RTL. One was a fault of the design and is fixed here,
with a change small enough for the ECO on the routed layout. The others
were answered in the text or were already answered.

RTL change
----------

A STORE that hit in the translation cache and whose STT write was answered
with an error left the old entry in the cache line, while the entry in DRAM
could name the new chain. A LOAD then returned the old page, and the page
changed to the new one once the line was evicted. The store engine now
sends its fill request after an STT write error too, with ``fill_drop``
high, and the cache turns it into DROP_STORE, which invalidates a hitting
way and moves it to rank 3 as a FREE's lookup does. The next command on the
page reads the entry in DRAM and keeps seeing the same answer.

``store_lost`` counted the old chain by the old entry's raw count, while the
walk that would have returned it takes a count of 0 as 1 and one above 8 as
8. Only a damaged entry has such a count. It now counts the walked number.

==================== ================================= =================
Module               Registers added                   Registers removed
==================== ================================= =================
``cps_store_engine`` ``stt_failed`` (1)                none
``cps_tec``          none (new operation code 6 in the none
                     existing 3-bit stage registers)
others               none                              none
==================== ================================= =================

Tests
-----

================ ===============================================================
Run or bench     New cases
================ ===============================================================
``errors``       a STORE that hits the cache and whose STT write fails, landed
                 and not landed, then two LOADs, six STOREs to the same set that
                 evict the line, a LOAD and a FREE: the LOADs return the page
                 the entry in memory names; a LOAD whose first link read gets
                 SLVERR with a zero beat, then a LOAD that returns the page and
                 a FREE
cps_tec_tb       a drop on one store fill in about seven, against the model,
                 and a drop from every rank covered
cps_store_engine a drop and no fill after an STT write error, no drop otherwise;
_tb              ``store_lost`` over damaged old entries of count 0, 12 and 15
cps_front_tb     ``free_open`` and ``spill_busy`` connected, LOST read at 0x068,
                 0x06C as the unmapped probe
================ ===============================================================

Results
-------

``make bench`` with the RTL and bench of this record passes 12 of 12.
Each run was timed alone, while the sign-off run below was building on
the same machine:

============================== =========
Run                            Seconds
============================== =========
test=workload                  0.87
test=random +seed=1            1.11
test=random +seed=2            1.45
test=core_reset                0.19
test=reg_reset                 0.21
test=both_resets +seed=3       0.68
test=reset_min                 1.35
test=errors                    0.25
test=policy                    0.56
test=order                     0.36
test=spill                     1.48
test=format                    0.11
total                          8.62
============================== =========

The workload figures are unchanged: store and load pages 128 cycles, hits
6, eight-sector pages 136.

The new ``errors`` bench on the RTL of bench-5, before the fix (built with
the same command), fails at the landed case: the LOAD after the failed
STT write of a STORE hit returns the old page (``LOAD #89 page=22: beat 0
word 0 is b1e0cfb3, stored 0ea466ee``). That build did not yet hold the
link-read case.

``make unit-benches THREADS=2``: 10 of 10 pass, ``cps_front_tb`` included
now that it connects the ports of release 1.1.

``signoff run signoff/cps.toml --only lock,design,bench,coverage,mutants -j 2
--out build/so_function2``: lock not applicable and design passing (14 of
14) when this record was written. Its bench, coverage and mutant checks
were still running, on a machine shared with other builds, so their
figures are not given here.

Not done
--------

- Synthesis, layout and the gate-level runs of the change, which go with
  the ECO.
- The reviewer's other unclear points were not answered in the text: the
  path of unknown opcodes, commands with an error skipping the same-page
  check, status precedence, a whole page sent before its command against
  the 128-word staging buffer, the read latency assumed for one beat a
  cycle, walk-slot priority, ``supply_wait`` in the take cycle and 32-byte
  reads past a region's end.
- The clear of the free stack in the cycle in which a spill answer arrives
  is still not reached by any run, nor is a clear during a fill read.
- The message model decided that INIT waits for a fill read in flight. The
  RTL does not wait, and drops the read's answer instead, which sets
  nothing in the new epoch. The outcome is the same, but the model and the
  RTL differ there.
