Procedure-1: STATUS.IDLE, the STT clear after a register reset, and mutant 11
==============================================================================

The review of the withdrawn metal-only change (design review, rows 52 to
56) stated that a wait on STATUS.IDLE begun after the B response of the
write of CTRL.ENABLE = 0 covers every accepted command, and that the
procedure after a register reset alone should wait for IDLE before it
clears the STT. Both were checked here against release 2.1's RTL in a bench
of their own, ``tb/procedure/cps_procedure_tb.sv`` (``make
procedure-bench``), which drives the slice's ports and uses the locked
bench's memory model and reference package unchanged.

The IDLE claim
--------------

The cycle argument holds for every command that is issued when it reaches
the command register or that waits behind a tag in use. It misses one
cycle. A tag and its page leave the response table at the same edge, so a
command held for an earlier command on its page is issued in the cycle
after that tag is freed. If no other tag is in use, IDLE reads 1 in that
cycle while the held command is still in the command register.

Run idle_wait writes CTRL.ENABLE = 0 with its AW and W taken at R0 - 2,
offers the last command only in the core cycle that starts at R0 (it is
taken at R0 + 1), and reads STATUS with its AR taken at R0 and at every
``clk_reg`` edge after it, each read in a trial of its own, until IDLE has
read 1 three times after the last response. It checks that the B response
is valid from R0, that the last command is taken at R0 + 1 and that
``cmd_ready`` is low from then on, that the read with its AR at R0 sees IDLE
= 1 where no tag was in use before the last command and 0 otherwise, and
that every read with its AR at R0 + 2 or later sees IDLE = 1 exactly when
every accepted command has had its response transferred by the sampling
edge (``rsp_ready`` is held high), or when it samples the cycle in which a
held command is issued.

=================== ========================================= ===========
Trial kind          Commands                                  Reads
=================== ========================================= ===========
alone               LOAD of a stored page                     95
store               STORE                                     101
busy                STORE of page Q in flight, LOAD of page P 119
conflict            STORE of P in flight, LOAD of P           210
conflict_late       as conflict, the STORE's page a cycle     211
                    later
conflict_store      STORE of P in flight, STORE of P          183
conflict_store_late as conflict_store, a cycle later          183
=================== ========================================= ===========

Of the 1,095 reads with the AR at R0 + 2 or later, three sampled the cycle
that issues a held command and read IDLE = 1 with one of two commands
responded (conflict_late and conflict_store at R0 + 232, conflict_store_late
at R0 + 230). Every other read agreed with the responses. Without the
exception in the check, the first version of the run failed on the
conflict_late read.

The assertion that the review asked for in ``cps_cmd``, "from two core
cycles after ENABLE falls, a command in the input buffer implies a busy
tag unless INIT is requested or a sweep runs", fired in the same case
(trial kind conflict, cycle 70,680 of the run's first version, which had
five trial kinds). A monitor on the same condition over that whole run
found 421 such cycles, each alone, each with the conflict just cleared
and the command issued in it. The assertion was
therefore committed with the issue term (``buffered_command_busy``: the
command holds a tag or is issued in that cycle). The locked bench's twelve
runs passed with the form without the issue term compiled in, and again
with the committed form, so none of them holds a command for one on its
page in a cycle after ENABLE has fallen.

Synthesis of the RTL with and without the assertion gave the same netlist
(``cps.v`` SHA-256 5b53947f9acf, 82,525 cells, 23,658.4 um2), so
``make equivalence`` was not run.

The procedures
--------------

Each run below checks that no STT write (an AXI4 write whose address lies
in the STT region, landed when its address and its last data beat are
both taken) lands from the cycle in which software starts the clear until
every command accepted before the clear has responded. The interface's
procedure waits for the responses of every accepted command.

==================== ================================ ========= ========== ==============
Run                  Case                             Interface IDLE alone Clear at once
==================== ================================ ========= ========== ==============
reset_mid_store      register reset at beat 64 of a   pass      pass       fails (cycle
                     STORE's page                                          843)
reset_buffered_store register reset with STOREs in    pass      pass       fails (cycle
                     the park and the command                              1,039)
                     register, pages held back
reset_conflict_store register reset with a STORE      pass      fails      not run
                     held for a STORE of its page,              (trial 6)
                     16 trials a cycle apart
reinit_conflict      ENABLE = 0 with the same, 16     pass      fails      not run
                     trials                                     (trial 8)
==================== ================================ ========= ========== ==============

The failing cases are the fault cases of ``make check-faults-procedure``,
which ``make check-faults`` runs: the two runs with ``+clear_at_once`` (the
procedure before the fix) and the two held-store runs with
``+wait_on_idle`` (the plan's fix for row 53 and the reviewer's form of
step 2). Each failed on its planted reason, for example::

  BENCH FAIL [reset_mid_store cycle 843] STT write at 0000010400 lands at
  edge 844, after the STT clear began at cycle 792
  BENCH FAIL [reset_conflict_store trial 6 cycle 5398] STT write at
  00000105a0 lands at edge 5399, after the STT clear began at cycle 5316

Mutant 11
---------

Route-21's surviving mutant holds off the core reset of the link cache's
``result_valid``. It makes ``result_valid`` high in the second cycle of a
core reset that starts while a lookup is in the read stage, where the
original is low. Run link_reset loads a four-sector page from tables that
software kept (so its walk looks up three links) and starts a core reset
20 to 199 cycles after the LOAD is taken, then runs the sweep, the STT
clear and INIT again. Three of the 180 resets began with a lookup in the
read stage, and the run checks that the link cache gives no result in any
cycle of a core reset after its first (924 cycles). The mutant, applied by
``tests/cases/link_result_reset_held.sed``, fails it at the reset 50 cycles
after the LOAD, as the fault case of ``make check-faults-procedure``.

The check looks inside the slice. At the ports the mutant changed nothing
in this run: the original and the mutant gave the same value on every
output port at every ``clk`` edge (135,145 cycles, payloads included),
although the mutant delivered three results inside a reset. The load engine
can take those results into its slot pointers and link fill registers,
which have no reset. Read from the RTL, each of them is written again
after the reset before a slot uses it. That is a reading of the RTL and
one run, not a proof that the mutant changes no output. Sign-off's mutant
check runs the locked bench only, so it still counts the mutant as a
survivor.

Runs
----

All on the RTL of commit f756bbc (the assertion), which the later commits
leave unchanged, on a machine shared with a sign-off run.

============================================ ============ ================
Command                                      Result       Time
============================================ ============ ================
``make procedure-bench THREADS=4``           6 of 6 pass  1 min 1 s
``make check-faults-procedure THREADS=4``    5 of 5 fail  48 s
                                             as planted
``make bench THREADS=4``                     12 of 12     8 min
                                             pass
``make unit-benches THREADS=4``              16 of 16     9 min 30 s
                                             pass
============================================ ============ ================

The procedure bench's runs take 390,000 cycles (idle_wait), 135,000
(link_reset), 12,000 each (the held-store runs) and 2,000 to 3,000 (the
other two). Before the bench's model was compiled without optimization,
the two targets took about 3 and 6 minutes on the same machine.

Nothing of the layout was built or checked, ``make equivalence`` was not
run (see above), and sign-off was not run.
