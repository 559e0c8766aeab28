=============
Design review
=============

The architecture plan was reviewed against the requirements before design work
began, by working concrete cases through it. Findings R1 to R11 come from that
review, S1 to S4 from a second review of the decisions that followed it, and S5 from
the review of the floorplan change that the first routing runs called for. Each
finding is fixed in the specification. The last column names the test or run and its
result so far, and "to be run" where the run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - The register files have no reset, so the first leaf after reset (n = 15,
       r = 60) adds its panel to unwritten words and its factor is wrong. The same
       follows a reset in mid-job, an abandoned job or a parent larger than any
       earlier frontal matrix.
     - All banks are cleared in 128 cycles after reset, after every fault and after
       every supernode, and ``s_axis_tready`` stays low until the clear is done.
     - +case=random +reset=mid, +case=tree +reset=mid, +case=workload +reset=random,
       the four-state reset simulation in tests/xcheck (all pass at RTL)
   * - R2
     - high
     - The stitched chains load from ``scan_in`` and drive ``scan_out`` in func as
       well, so 16 scan ports without delays are unconstrained there.
     - Scan ports carry delays against core_clk in func and scan_clk in shift.
     - ``signoff run --early`` on the placed block, both modes (passes in CI). Full
       runs on the routed blocks of runs full_a50b073 and full_cf5392d in both modes: sdc,
       constrained and exceptions pass, and the scan ports are timed in both; the slack misses there
       (setup at SS, hold at FF) are the block's, not the scan ports'
   * - R3
     - medium
     - Two copies of one 1,024-entry map hold only 17 supernodes with r = 60, and
       offsets past the end go unchecked into wrong parent rows.
     - One map of 2,048 distinct indices, and a window beyond it is a descriptor
       fault.
     - +case=limits with exactly 2,048 indices, and +case=faults with M = 513, which
       fails at the CONFIG beat (both pass)
   * - R4
     - medium
     - With a three-stage adder the write lands in cycle 8, and an update of the same
       word six cycles later reads the stale word.
     - Two adder stages, seven cycles from issue to the write edge, forwarding at
       distances 3 to 5 and a hold at 1 and 2.
     - tests/unit/bank, distances 0 to 8 in one lane and across lanes, with the RTL
       assertion on read data (passes, and the assertion fires with the hold rule
       switched off), and +case=collide, which reaches the forwarding at 3 to 5 from
       the ports (passes). The holds at 1 and 2 are reached only by the unit
       testbench.
   * - R5
     - medium
     - At ARRAY_COLS = 3 the diagonal and scatter phases do not scale (8,080 cycles
       against 8,000), and 6-word tiles overflow a set at r = 60.
     - The diagonal unit runs a column ahead of the solve, tiles fill whole entries,
       r is limited per array size, and the RTL elaborates ARRAY_COLS = 2 only.
     - +case=workload gives 10,339 cycles at 2 x 2, +case=limits at r = 62 passes.
       ARRAY_COLS = 3 is not built.
   * - R6
     - high
     - A packed column-major triangle puts row pairs 15 to 17 apart on one bank,
       costing 434 to 706 update cycles.
     - Row-pair entries skewed by column, an operand strip, F22 prefetch, and
       m' at most 88.
     - tests/unit/array: 0.987 of four multiply-adds a cycle in the update at
       n = 15, r = 60; +case=limits at m' = 88 passes
   * - R7
     - medium
     - Every off-diagonal tile of a chain puts two lanes on one entry. Counted as a
       conflict, the scatter takes 1,039 cycles and the supernode reaches up to 12,224 cycles.
     - Conflicts are counted per entry, and two lanes on the two halves of one entry
       share one read and one masked write.
     - +case=merge with all lanes on two entries of one bank, and tests/unit/bank
       (one issue cycle for two entries in two banks, two in one bank); both pass
   * - R8
     - medium
     - In revision B a retrying lane needs index words from two single-port maps,
       so the ECO reaches beyond the arbiter.
     - Lookup and address forming once per tile ahead of the lane queues, in
       revision A already.
     - ECO run, at most 400 cells added or moved and frozen logic clean outside the
       arbiter (to be run). Revision B's RTL passes the testbench and changes only
       ``chol_bank_arbiter``
   * - R9
     - low
     - The 3,013 macro inputs need 3,000 to 15,000 hold buffers at FF, in neither
       the cell estimate nor the channels.
     - Hold repair is budgeted and the bank channels leave room for it.
     - Run route_38e50b1: hold repair added 3,032 buffers at placement, 14,857 after
       the clock tree and 4,701 at global route, 22,590 in all, 12,260 of them on
       shift paths between clock leaves. Run route_d4637bf, with the chains reordered
       by leaf after the tree and no hold repair on ideal clocks: 9,455 after the tree
       and 251 at global route, 9,706 in all, within the budget, with hold at +6.8 ps on
       global-route wires (met before routing), 9,706 in the final block of run
       full_a50b073 and 9,418 in that of run full_cf5392d. The arbiter's neighbourhood
       is at 58.0% cell density against a mean of 49.8% on the final database of run
       full_cf5392d (open). On the routed wires the densest area is south of the lower
       bank row, not the bank channels: a third of the 27,770 routing markers of run
       full_cf5392d lie there (open)
   * - R10
     - low
     - A 235 x 155 um core gave 49.9% utilization, and at 52% the macro stack did not
       fit.
     - The bands abut (151.2 um), and the outline follows the measured cell area at
       RTL freeze.
     - Floorplan check in CI and ``scripts/check_outline.tcl``: 51.9% with the
       15,393 um2 of the frozen RTL and 1.500 (pass, run route_38e50b1; pass on the
       final databases of runs full_a50b073 and full_cf5392d, with signals on M2 to M7
       only)
   * - R11
     - low
     - m = 90 left one spare word, so aligned pairs or reciprocals kept in the banks
       overflowed.
     - m' at most 88 with aligned pairs, reciprocals in registers.
     - +case=limits at m' = 88 (passes)
   * - S1
     - high
     - Two children's update matrices meet in one parent. In revision B a lane that
       lost a conflict on the last tile of child A can issue in the same cycle as
       another lane on the first tile of child B, both on one parent word. A merge of
       the entry adds both to the same old word, and the masked write keeps one sum.
     - Same entry and same half is a conflict in both revisions, so the later update
       issues after the earlier one and takes its sum by forwarding. Only different
       halves merge.
     - tests/unit/bank, two lanes on one word at distance 0 and two children back to
       back, and +case=tree and +case=collide with children meeting on parent words
       (all pass in revision A; revision B is not built yet)
   * - S2
     - high
     - With n = 15 and r = 62 the rows below start in the second half of a pair, so
       they touch 32 pairs, 528 tiles of 2,112 words, and overflow a 2,048-word set.
       Even n hides it.
     - Index n is a pad row and column for odd n, so the rows below start on an entry,
       and m' = n' + r is at most 88.
     - tests/unit/array with odd n and odd r, +case=limits with n = 15 and r = 62
       (both pass)
   * - S3
     - medium
     - The port budgets assume the neighbours clock at 350 ps, but 350 ps is only a
       cap. A port register clocked at 200 ps sees input data 150 ps late and
       takes 150 ps from the neighbour's hold margin.
     - Port registers are clocked between 320 ps and 350 ps at SS, a rule for the
       clock tree and for chip integration.
     - ``scripts/check_port_registers.tcl``: with global-route wires 249 of 266
       port registers are clocked outside 320 to 350 ps at SS (289.7 to 339.3 ps),
       run route_38e50b1 (fails, open)
   * - S4
     - medium
     - After a pivot fault in a ten-supernode window the sender already holds the first
       beat of the next panel. Whether the block discards it or decodes it with the
       old descriptor table was not stated, so the sender, the block and the model
       could disagree.
     - After a fault all lane and array writes stop, the banks are cleared, and then
       the block accepts and discards whole packets until a CONFIG header, which alone
       starts a job.
     - +case=faults, where each pivot fault finds a panel header already waiting and
       each fault is followed by a clean job (passes)
   * - S5
     - high
     - With the banks in eight columns of two along the top edge, every channel opens
       only at its south end, and the crossbar's 1,024 read bits and four write buses
       meet in one band under the banks. Global route of the placed block overflowed
       by 6,951 (M4 and M6), and four other arrangements of the same banks did no
       better.
     - Banks in two rows of four facing pairs with a 40 um hub band between them,
       update sets against the west and east edges, index maps above update set
       {0, 1}, descriptor table in the north-east corner, and the read multiplexer
       reduced in a west and an east half.
     - Global route of the placed block: 394 overflow with the new arrangement alone,
       1,159 with the split multiplexer on the first two-row cut (2,642 without),
       runs/placement.rst. After the clock tree the global route has no overflow, but
       detailed routing was stopped unconverged at 43,657 violations (run
       route_38e50b1) and after a first pass with 112,716 (run route_d4637bf, open)
