Bench-4: the listed weaknesses as tests, and a trial of their correction
========================================================================

Four weaknesses of the RTL were found by reading it during the closure
work and listed untested. Each now has a directed test in the top-level
bench. The tests run by ``make bench-misses``, outside the sign-off bench
list, since they fail on the RTL of release 1.0.

============================= ============================================== ===========
Test (``+test=``)             What it checks                                 Release RTL
============================= ============================================== ===========
``miss_free_clear``           a FREE whose STT clear gets an error response  fails
                              reports BUS_ERROR, its sectors stay off the
                              free stack while the entry is valid, and the
                              page still loads
``miss_spill_error``          after a spill write's error response, every    fails
                              sector handed out lies in the sector area and
                              belongs to one page only
``miss_fill_error``           the same after a fill read's error response    fails
                              (the memory model returns zero data with it)
``miss_overwrite_link_error`` an overwriting STORE whose old chain's link    fails
                              read gets an error reports BUS_ERROR, and the
                              new page loads
``miss_init_spill``           no spill write to the old spill area reaches   fails
                              memory after CTRL.INIT reads 0
============================= ============================================== ===========

``make bench-misses`` on commit ``e6c858b`` (the release RTL with these
tests) gave five failures, each on the fault it names: a STORE writing into
a sector of a live page (``miss_free_clear``, ``miss_fill_error``), a
sector write outside the sector area (``miss_spill_error``), status OK
where BUS_ERROR was expected (``miss_overwrite_link_error``), and two
spill writes into the old area after INIT (``miss_init_spill``). The
product requirements state none of these outcomes; each test checks the
outcome that the architecture's rule for AXI4 error responses and the
interface's definition of BUS_ERROR imply. The interface document of
release 1.0 still describes the old outcomes.

Trial of the corrections
------------------------

A correction of all four was written in a separate worktree, as a trial
commit that is not kept in the repository:

- a FREE pushes its sectors only after an OKAY response to its STT clear,
  and after an error reports BUS_ERROR and keeps them off the stack;
- the free stack counts its spill writes in flight, works out the line of
  each response, and drops the fills of failed lines and fills that get an
  error response (two 25-bit line registers, 56 flops in all);
- the load engine passes a chain free's error to the store engine, which
  reports BUS_ERROR for the overwriting STORE;
- the AXI4 master says when its spill writes are answered, and INIT holds
  its last sweep step until then.

With that trial the five tests pass and join the sign-off list, the workload
figures stay at 128, 128, 6 and 136, and ``make bench`` passes 16 of the 17
runs of the list. ``order`` fails on its supply case ("FREE_LEVEL 0, the
FREE did not return its two sectors"): it holds a STORE's page input in
the middle of a write burst and expects an older FREE to return sectors in
the meantime, while the FREE's STT clear, a single-beat write, cannot leave
the AXI4 master until the burst ends. In the trial's own runs, which were not
repeated for this record, the free stack's and the load engine's unit
benches failed too, on the old outcomes that they expect. The trial was not
synthesized or laid out.

It did not land, because the ``order`` expectation is a decision on the
requirements (whether a FREE may return its sectors before its table clear
is acknowledged), which a test change alone must not make, and because a
change of the RTL after release 1.0 needs a whole sign-off run of its own.

The correction that release 1.1 makes follows the plan's ordering rules for
error responses and supersedes this trial. It is the patch
eco/release_1_1.patch, recorded in bench-5 and bench-6, in which the five
cases run inside the ``errors`` and ``spill`` runs and the ``order`` run's
supply case follows the new rule.
