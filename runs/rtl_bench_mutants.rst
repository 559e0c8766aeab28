RTL bench, coverage and mutants
===============================

Run ``func_check``: ``signoff run signoff/chol.toml --only lock,design,bench,coverage,mutants -j 4``
on commit d53056e (the first complete RTL), 5 minutes 24 seconds.

The twelve runs of the top-level testbench pass on the RTL and the workload gives
``FIGURE supernode_cycles 10325`` with ``FIGURE array_pes 4``, so the sign-off goal
reads 10,325 x 4 = 41,300 against 48,000. Coverage reaches 98.9% of lines
(2,050 of 2,072) and 98.4% of branches (833 of 847).

::

    PASS  bench        15 of 15 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  mutants      2 of 2 items passed, 322 s
    figures: bench_supernode_cycles=10325 bench_array_pes=4

The mutant draw caught 26 of 30 over all modules and 18 of 20 in control logic. Six
survived:

====  ======================================================================  ==============================
No.   Mutant                                                                  Cause
====  ======================================================================  ==============================
23    trailing-zero count bit 1 inverted, adder of scatter lane 3             no operand pattern reached it
24    exponent bit 1 of PE (0,1) operand a stuck at 1 in the infinity test    no operand with exponent 253
25    lane 3 sum bit 18 stuck at 1 in the distance-4 forwarding copy          forwarding unreachable
29    infinity test of operand c inverted in lane 3 (inf - inf)               no infinities scattered
91    panel tlast check stuck at fault, in the hunt logic of stream-in        no such input sequence
93    lost reset of the array's strip column register                         see below
====  ======================================================================  ==============================

Survivor 25 showed that the forwarding logic could not be reached from the ports,
because the sequencer started a child's scatter only after every write of the previous
child had landed. Since commit 802200e the children are scattered back to back, and the
collide case forwards at distances 3, 4 and 5 and holds an other-half update at
distance 5 (counted with a monitor bound into the testbench, outside the repository).
The holds at distances 1 and 2 are still reached only by the bank unit testbench
(tests/unit/bank), which also shows the in-flight assertion firing when the hold rule is
switched off. The other survivors are answered by new case content, recorded with the
next mutant run.

Second draw
-----------

Run ``ci_3847565``: the CI command (``make ci``) on a clean clone of commit 3847565, which
holds the extended cases of commit 36f5af4 and the pipelined diagonal unit of commit
25b23b6. The draw moved with the RTL. All twelve runs pass and the workload gives
10,339 cycles (41,356 against the goal of 48,000).

::

    PASS  bench        15 of 15 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 191 s
    note: survivor 91 (control): rtl/chol_stream_in.sv:280: 'port_last != panel_last_beat' stuck at 1 ...
    note: survivor 92 (control): rtl/chol_array.sv:1051: '!rst_n' stuck at 0 in '!rst_n || abort' ... column
    note: survivor 105 (control): rtl/chol_array.sv:731: '!rst_n' stuck at 0 in '!rst_n || abort' ... wr_req
    note: survivor 107 (control): rtl/chol_sequencer.sv:332: the case match for 'if (clear_done) begin' stuck at 1

The four survivors of the first draw that can change an output (23, 24, 25, 29) are caught
by the new cases. The four that remain are, by reading the RTL, unable to change any
output, and no test is known that reaches them:

- 91 drops ``hunt_start_next`` on the last beat of the final panel, where ``hunt_start`` is
  already 1, because a job starts only from a CONFIG beat, which sets it, and nothing in a
  job clears it. A k-induction proof (SBY, smtbmc with z3) of that invariant on a copy of
  chol_stream_in with the property added passed, and failed on a broken copy. The copy is
  not kept in the repository.
- 92 removes the reset of a strip's column register, which is read only while the array is
  active, and the array becomes active only through the cycle that sets ``phase_start``,
  which reloads the register.
- 105 removes the reset of the array's write request. The array leaves reset one cycle
  before the sequencer, so a pending write can still be granted in that cycle. It lands
  during reset and is erased by the bank clear that follows every reset.
- 107 makes the sequencer take ``clear_done`` in any state. The crossbar pulses
  ``clear_done`` only while the sequencer waits for it, which a monitor confirmed over all
  twelve runs.

The bars (26 of 30 over all modules, 14 of 20 in control logic) are met in both draws.

Third draw, 2 x 1 array
-----------------------

Run ``signoff_rtl``: ``signoff run signoff/chol.toml --only lock,design,bench,coverage,mutants,rtl -j 3
--out build/signoff_rtl`` on commit 5114408, with ``ARRAY_COLS`` = 1. The draw moved with the
2 x 1 RTL. The twelve runs pass, and the workload gives ``FIGURE supernode_cycles 19654`` with
``FIGURE array_pes 2`` (39,308 against 48,000). The rtl item could not run and counts as
failed, because that checkout held no layout database (build/chol/final.odb).

::

    ERROR rtl          0 of 1 items passed, 0 s
    PASS  bench        15 of 15 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 363 s
            note: survivor 103 (control): rtl/chol_array.sv:804: '!rst_n' stuck at 0 in '!rst_n || abort', in the logic of u_array.wr_req
            note: survivor 105 (control): rtl/chol_sequencer.sv:332: the case match for 'if (clear_done) begin' stuck at 1, in the logic of u_sequencer.current
            note: survivor 110 (control): rtl/chol_scatter.sv:302: '!row_fault' stuck at 1, in the logic of u_scatter.stage1_valid

The testbench caught all 30 mutants drawn over all modules and 17 of 20 in control logic.
The command proved mutant 90 (the panel tlast compare of stream-in) unable to change an
output and drew another in its place. Each survivor was judged by reading the RTL against
the outputs of its own unit, and was then settled by a unit case or by a proof.

===  ================================================  =============================  =============================
No.  Mutant                                            Output of its unit changed     Settled by
===  ================================================  =============================  =============================
103  reset term of the array's write request lost      ``wr_req`` during reset        array unit case n15_r60_reset
105  clear-wait case match stuck at 1 for ``current``  none                           proof, tests/mutants/run.sh
110  row fault term of scatter stage 1 stuck at 1      bank writes of a refused tile  bank unit case index_fault
===  ================================================  =============================  =============================

Survivor 103 keeps ``wr_req`` high through a reset when the bank refuses the write in the
cycle of the reset edge. The new array unit case n15_r60_reset resets the array 300 cycles
into a solve, at the next refused write (40% of bank cycles are refused), checks that no
request or pulse shows in any of the 8 reset cycles, and then runs the case again from the
original banks. It passes on the RTL and fails on the mutant::

    ERROR cycle 312: request in reset cycle 0: rd_req 00 wr_req 1 ub_wr_en 0 solve_done 0 array_done 0
    ERROR cycle 313: request in reset cycle 1: rd_req 00 wr_req 1 ub_wr_en 0 solve_done 0 array_done 0
    CASE n15_r60_reset FAIL (2 errors)

The top-level runs cannot see this mutant. After a reset in mid-traffic the crossbar grants
the held request in the first reset cycle, because the sequencer takes the reset one stage
later and still holds the compute mode, and the crossbar's own reset then drops the write.
A request held from power-up needs a start state that the testbench cannot set.

Survivor 105 lets a ``clear_done`` step ``current`` in every state but the idle state, as
the clear wait does. Only the crossbar's clear counter drives ``clear_done``, and it pulses
once, 130 cycles after ``clear_start``, while the sequencer waits for it in the clear wait.
tests/mutants/sequencer.sby proves that with a miter of the real and the mutated
chol_sequencer, which share every input, and the real chol_bank_crossbar answering the real
copy's ``clear_start``. The descriptor table and the panel banks are cut out, and both
copies read one free word from the table. Every output of both copies is compared in every
cycle. The proof is run from two starts: from zeros with ``rst_n`` free, as the command's
own proofs start, and from any state with ``rst_n`` held low for the specification's
minimum of 8 cycles and free after that. Without that reset the second form fails in its
first compared cycle, which shows that its start state is free. The broken copy steps
``current`` in every cycle of the clear wait, whether ``clear_done`` is high or not.

=====================================  ======  ==================  ========
Task (abc pdr)                         Expect  Result              Time
=====================================  ======  ==================  ========
proof, from zeros                      PASS    PASS                522 s
broken, from zeros                     FAIL    FAIL at step 154    22 s
start, from any state after reset      PASS    PASS                653 s
start_broken, from any state           FAIL    FAIL at step 162    45 s
=====================================  ======  ==================  ========

Survivor 110 lets the tile read in the cycle of a row fault into stage 1, so the lanes add
that tile's words into the parent's frontal matrix although its row indices were refused.
The bank unit case index_fault, which raises no abort after the fault, finds those words in
the banks. Its three fault kinds fail on the mutant with 3, 4 and 3 wrong entries and pass on
the RTL::

    error at cycle 51455: index fault: entry 6 half 1 is 3f7aa77f, expected 00000000
    FAIL index_fault index >= m' (3 errors)
    FAIL index_fault pad row (4 errors)
    FAIL index_fault not increasing (3 errors)

In the block the sequencer raises ``abort`` two cycles after ``scatter_fault``, before the
tile's first issue, and the abort empties the lanes, so no port of the block shows it.

tests/mutants/run.sh writes each mutated copy from an anchor line of the RTL, builds the two
unit testbenches on the RTL and on the mutants 103 and 110, and runs every proof, outside CI.
The times in the table above are from its run on this branch, in which both unit cases and
all four sequencer tasks gave the result expected and the broken copy of stream-in failed at
step 17 (73 s). The stream-in proof of mutant 91, which passed in 542 s at commit abe9bee,
was still undecided after 2 hours 34 minutes and was stopped, so that run of the script
failed. Its mutated copy is byte for byte the one of abe9bee, and its log shows pdr timing
out on its frames and starting new passes. Each proof now stops at one hour with TIMEOUT,
which the script counts as a failure.

The stream-in miter holds two copies of every register, and pdr had to learn their
equalities one clause at a time. tests/mutants/stream_in.sby now runs ABC's signal
correspondence (``abc scorr; pdr``) first, which merges the registers that the two copies
provably share and leaves pdr an output that is constant. A run of the whole script on the
tree of commit 256e463 with that change, on a machine that was also running the flow, gave the result
expected in every case (``tests/mutants/run.sh``, THREADS=2, 14 min 0 s, status 0)::

    == proof stream_in proof, expecting PASS
      PASS, 4 s (log build/mutants/stream_in_proof.log)
    == proof stream_in broken, expecting FAIL
      FAIL at step 21, 70 s (log build/mutants/stream_in_broken.log)
    == proof sequencer proof, expecting PASS
      PASS, 248 s (log build/mutants/sequencer_proof.log)
    == proof sequencer broken, expecting FAIL
      FAIL at step 154, 19 s (log build/mutants/sequencer_broken.log)
    == proof sequencer start, expecting PASS
      PASS, 462 s (log build/mutants/sequencer_start.log)
    == proof sequencer start_broken, expecting FAIL
      FAIL at step 162, 31 s (log build/mutants/sequencer_start_broken.log)
    every proof passed, every broken copy failed, and every unit case caught its mutant

The broken copy, which clears ``hunt_start`` on every panel beat, still fails under the same
engine, at step 21 where pdr alone found step 17, so the step that merges registers does not
hide a difference that reaches an output. The sequencer proofs keep pdr alone.

The command's mutant check runs only the top-level testbench, so a new run of this draw
still lists 103, 105 and 110 as survivors. The bars (26 of 30 and 14 of 20) are met with them.

Strip last-fill mutant at 2 x 2
-------------------------------

The sign-off command's bench, coverage and mutant checks build only the 2 x 1 default, so
no CI test built the ``ARRAY_COLS == 2`` branches of ``chol_array``. A mutant there, in the
2 x 2 strip loader, passed every CI test of commit fbd4f66::

    old: assign strip_last_fill = strip_fill && ((fill_tag.select ? strip_count[1] : strip_count[0]) + 6'd1 == loader_words);
    new: assign strip_last_fill = strip_fill && ((fill_tag.select ? strip_count[1] : strip_count[0]) + 6'd0 == loader_words);

With it a strip slot is never seen full, the loader never moves to the next column, and
``s_axis_tready`` stays low. Each of the twelve top-level runs at 2 x 2 on the mutated copy
ended with ``BENCH FAIL ... no progress for 40000 cycles`` (the workload run at cycle
40,484, input line 303 of 906), while all twelve pass on the RTL. Since commit fc293b7
``make ci`` runs the twelve runs at 2 x 2 (``make bench-2x2``), and tests/mutants/run.sh
builds the mutated copy and checks that the 2 x 2 workload run passes on the RTL and fails
on it.

Run ``mutants_fc293b7``: ``tests/mutants/run.sh`` (THREADS=3) on the tree of commit
fc293b7, 54 min 40 s, status 0::

    == top-level testbench at 2 x 2 against the strip last-fill mutant
      real RTL passes: as expected (log build/mutants/strip_fill/real.log)
      mutant fails: as expected (log build/mutants/strip_fill/mutant.log)
        case=workload   FAIL   0.92 s  BENCH FAIL cycle 40484: no progress for 40000 cycles (input line 303 of 906, expected line 1 of 891, s_axis_tready 0)
    == proof stream_in proof, expecting PASS
      PASS, 8 s
    == proof stream_in broken, expecting FAIL
      FAIL at step 27, 309 s
    == proof sequencer proof, expecting PASS
      PASS, 1428 s
    == proof sequencer broken, expecting FAIL
      FAIL at step 154, 40 s
    == proof sequencer start, expecting PASS
      PASS, 1212 s
    == proof sequencer start_broken, expecting FAIL
      FAIL at step 162, 81 s
    every proof passed, every broken copy failed, and every unit case and testbench run caught its mutant

The unit cases against mutants 103 and 110 gave the result expected as before.

Run ``ci_fc293b7``: ``.ci/run`` on a fresh clone of commit fc293b7 with an empty HOME,
31 min 18 s, passed. Its ``make bench-2x2`` step: 12 runs, 0 failed, 23.8 s of runs,
``FIGURE supernode_cycles 10339`` with ``FIGURE array_pes 4``, and the collide run reaching
same-word updates at distances 1 (6) and 2 (4).

No coverage figure is measured at 2 x 2 and no mutant is drawn from its logic; this
mutant is the only one of that logic known to be caught.
