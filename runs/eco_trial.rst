Revision B ECO trial
====================

Run ``eco_trial_288f29d`` ran the revision B stage (``eco/eco.tcl`` of commit 288f29d,
2 threads) with ``ECO_TRIAL=1`` on a copy of revision A's global-route database of run
route_38e50b1, because revision A has no final database yet. The trial stops before
detailed routing, so the routing, antenna, fill and GDS steps of the stage have not run.

The stage patched and synthesized revision B with the block's own synthesis script,
traced the arbiter's cones in both revisions and simulated them on the same 4,096
patterns. Of the arbiter's 529 end points, 24 change: the four ``issued`` flops, the
three new pointer flops, stage A of ``stage_valid``, the enable of the table's clock
gate, and the ``lane_pop``, ``lane_read_enable`` and ``lane_read_owner`` outputs.

=========================================  =============================================
Figure                                     Result
=========================================  =============================================
cells added                                315 (309 logic, 3 SDFHx1, 2 hold buffers,
                                           1 from repair)
revision A cells removed                   219
cells moved                                0
cells added + moved, at most 400           315
nets to route again                        614
new flops                                  stitched between two ``forward_a`` flops of
                                           one chain, on leaf ``clknet_leaf_91_clk_regs``
                                           (23 sinks, limit 24)
cones against revision B                   529 of 529 end points equal on 4,096 patterns,
                                           and the Yosys proof in ``eco/equiv.tcl`` passes
setup of the new logic at SS               -251.8 ps placed, -148.2 ps after repair of
                                           the new cells
hold of the new logic                      +11.1 ps after 2 hold buffers
=========================================  =============================================

The proof failed once, on an earlier stimulus that never let the pipeline go idle and so
missed a wrong table enable. That was fixed in the stimulus, which also shows that the
proof fails on a bad input.

``signoff run signoff/chol_eco.toml --only frozen,goals`` on the trial passed ports, clock
tree, pins, pin order, outline and the M8 and M9 layers. It failed logic on 148 registers
outside the arbiter (bank read rows, read clock gates, bank wrappers, the scatter's read
pointers and queue counts), whose next state changes only because the arbiter's outputs
do, and placement on the 219 removed gates, whose synthesized names the ``u_bank_arbiter*``
exception cannot match. Both need exceptions with their reasons once the stage runs on a
final database.

The setup miss is the open item. Synthesis alone gives the revision B arbiter 528 ps
against revision A's 428 ps, so a fresh revision B would likely miss the path from
``u_scatter.read_pointer`` through the ranking to ``lane_pop`` by about 70 ps as well.
The rest comes from the new cells loading revision A's nets, where buffering stopped on
nets marked dont_touch. Either the patch must take ``lane_pop`` off the full ranking, or
the ECO must be allowed a wider timing repair.

Second trial, with the shortened patch
--------------------------------------

Run ``eco_trial_ddfba0c`` ran the same stage with the patch of commit ddfba0c, 2 threads,
on a copy of the same global-route database. As in the first trial, the placement part of
the frozen check ran without the placement padding of the later settings, because the
database was placed without it.

=========================================  =============================================
Figure                                     Result
=========================================  =============================================
arbiter worst path in the block's          457.3 ps (revision A 427.6 ps, first patch
synthesis (ABC, SS)                        528.2 ps)
cells added                                332 (3 flops), 0 hold buffers
revision A cells removed                   147
cells moved                                0
setup of the new logic at SS               -81.9 ps placed, -9.5 ps after repair
whole block, same estimate                 WNS -9.5 ps, TNS -57 ps (revision A on the
                                           same database -9.3 ps, -47.8 ps)
hold of the new logic                      +22.6 ps
testbench on revision B                    12 of 12 runs pass
``signoff run ... --only frozen,goals``    frozen passes 10 of 10 with the new
                                           exceptions, and fails logic (148) and
                                           placement (147) without them
=========================================  =============================================

The worst new end point is the read clock gate enable of bank 2, at -9.5 ps against
+44.3 ps in revision A. In synthesis that path is only about 5 ps slower than in revision
A, so most of the loss comes from the placement and repair of the new cells. The removed
gates are listed by name in the frozen check's exceptions, so the list must be made again
from the stage's removed-cell report once the stage runs on revision A's final database.
The goal ``supernode_cycles_x_pes`` had no figure in that run, because the bench was left
out.

Trials on the 2 x 1 block
-------------------------

Revision A's synthesis now names every arbiter gate under ``u_bank_arbiter``, and its fill
stage gives that prefix to the repair cells that lie wholly inside the arbiter
(flow/arbiter_names.tcl), so revision B's frozen exceptions name the arbiter, the
crossbar's read rows and read enables and the scatter's queue counts, read pointers and
lane head fields, and no gate by number. The ECO stage finds the arbiter's port nets by
query and stops when a new cell other than a flop's clock pin lands on a clock net. Two
trials (``ECO_TRIAL=1``, 4 threads, ending before detailed routing) ran on copies of the
2 x 1 databases: run eco_trial_cts on the clock-tree database of the 52.6% outline of
commit 5114408, and run eco_trial_e888711 on the repaired global routes of run
full_e888711.

===============================  =============================  =============================
Figure                           eco_trial_cts                  eco_trial_e888711
===============================  =============================  =============================
arbiter end points that change   24 of 529                      24 of 529
cells added                      338 (3 flops, 1 hold buffer)   337 (3 flops)
revision A cells removed         141, all ``u_bank_arbiter.*``  141, all ``u_bank_arbiter.*``
cells moved                      0                              0
new flops' clock leaf            23 sinks after the ECO         15 sinks after the ECO
setup and hold of the new logic  +47.6 and +22.6 ps             -0.1 and +25.0 ps
whole block, placement estimate  WNS -4.5 ps                    WNS -0.1 ps, hold -1.2 ps
cone equivalence                 pass                           pass
frozen check, 10 items           pass                           pass
===============================  =============================  =============================

The renaming took 18 cells on the clock-tree database (2 placement buffers and 16 hold
buffers on scan links between arbiter flops) and 10 on the global routes, and a second
call renamed none. It was seen to stop on a database where another cell already had the
name it would give. No repair cell was among the removed cells in either trial. The
first trial on the global routes failed the frozen logic check on 56 changes, all lane
head fields of the scatter, which take their next state through ``lane_pop``; they are
now excepted with that reason. Routing, extraction and the finish stage of the ECO have
not run on a 2 x 1 database, and the -0.1 ps of the new logic is a placement estimate.

On a routed final database
--------------------------

Run ``eco_0ffd6c0`` ran ``make eco`` with ``ECO_START`` on the final database of run
full_0ffd6c0 (commit 0ffd6c0, 4 threads, routing on 4 with ``ROUTE_THREADS``). The logic
part behaved as in the trials: 24 of 529 end points change, 337 cells added (3 flops on
leaf ``clknet_leaf_7_clk_regs``, now 23 sinks), 141 revision A cells removed, none moved,
14,587 of 518,466 fill cells removed around the new cells, no new cell on a clock net, and
all 529 end points match revision B on 4,096 patterns. The new logic's setup slack was
-61.9 ps after placement and -37.7 ps after repair on the extracted wires of the rest,
with hold at +25.0 ps; the block itself was at -219.6 ps there.

The incremental route of 591 nets stopped at the end of its first attempt on a pin that
was not touched::

    [ERROR DRT-1231] Pin u_scatter.g_slot\[3\].slot_data\[25\]$_DFF_P_/SE does not have access point
    eco: 1 pins without access after attempt 1, routing again

Its first pass had met 3,393 markers at 90%. The stage then routed that cell's nets again,
as it is written to, and the second attempt was killed by the kernel for memory (23.6 GB)
while two other routed sessions ran. So the ECO has no routed result, and the proof,
finish, frozen check and revision B sign-off have not run on a routed database.

On the final database of run full_2db17d8
-----------------------------------------

The ECO stage now routes incrementally the changed nets and, as the post-route stage does,
every net that reaches a scan enable pin (runs/post_route_2db17d8.rst). Run ``eco_a1c42ac``
ran ``make eco`` at commit a1c42ac, with the synthesis script of commit 2db17d8 that made
revision A's netlist, on the final database of run full_2db17d8 (detailed routes, no
post-route repair). A first run on the post-route database of run post_bfe8aed met
4,825,139 markers in the router's first pass and ended in a segmentation fault after
``checkConnectivity break, net s_axis_tdata[104]``, on wires that the post-route stage had
already damaged.

The logic part is as before: 24 of 529 end points change, 338 cells added (3 pointer flops
on leaf ``clknet_leaf_5_clk_regs``, now 23 sinks, stitched between
``u_bank_arbiter.issued[2]`` and ``issued[3]``), 141 revision A cells removed, none moved,
15,016 fill cells removed around the new cells, no new cell on a clock net, and all 529
end points match revision B on 4,096 patterns. The new logic's setup slack was -82.4 ps
after placement and -62.0 ps after repair on the extracted wires of the rest, hold +16.1 ps.
591 nets had changed and 913 were routed again with the scan enables.

The incremental route met no DRT-1231 and converged to 0 markers in seven passes and
30 minutes at 12 threads (peak 25.4 GB): 6,410, 2,119, then 29, 6, 6 and 0. On the routed
block, extracted in the stage::

    eco: new logic on the routed block, setup slack -1.6 ps, hold slack 25.7 ps
    9_route: setup WNS -122.3 ps, TNS -2163 ps, hold WNS -22.5 ps, 614738 cells, 29078 um2 of cells, slew 142, cap 2
    eco_equiv: every end point of the arbiter's cones matches revision B

The block's own misses are revision A's (-121.6 ps and -23.2 ps on the same database), and
the new logic misses setup by 1.6 ps. This is the first routed revision B. Its router
wrote the untouched nets back as the post-route stage's did, so it carries the same loss
of patches, and its routing, DRC and LVS were not checked.

Run ``signoff_eco_a1c42ac`` is ``signoff run signoff/chol_eco.toml --only timing,frozen,goals``
on that database, with the frozen start at run full_2db17d8's final database::

    PASS  frozen       10 of 10 items passed, 156 s
            note: logic: frozen.except allows 551 changes
            note: clock_tree: frozen.except allows 3 changes
            note: placement: frozen.except allows 141 changes
    FAIL  slack        29 of 36 items passed, 505 s
            fail setup/func/SS: -0.12228 ns (at least 0), u_bank_crossbar.return_bank_d[2][2]$_DFF_P_/QN to
            u_scatter.g_lane[2].u_add.a[28]$_DFF_P_/D; 73 of 31693 endpoints miss, by 2.163 ns in all
            fail hold/func/FF: -0.011759 ns (at least 0), s_axis_tdata[107] to u_stream_in.port_data[107]$_DFF_P_/D
    FAIL  electrical   1 of 13 items passed, 503 s
    ERROR goals        1 of 3 items passed, 0 s
    figures: ... eco_cells_changed=338

The frozen check passes with the module-named exceptions of signoff/chol_eco.toml, and the
ECO's 338 cells added or moved meet the goal of 400. The setup, hold and electrical misses
are revision A's, on the same paths and pins as in run signoff_2db17d8. The two other goals
need figures of checks that ``--only`` left out, so they could not be judged. Timing, frozen
and the ECO goal are the only checks run on revision B's layout.

Run eco_6af0e63 on the post-route database
------------------------------------------

Run ``eco_6af0e63`` is ``make eco`` at commit 6af0e63 on revision A's final database after
the post-route stage (run post_0774d02) and the finish stage with the RTL names and the VDD
band. With the database written before extraction (commit 0774d02), the untouched nets keep
their patches. A first attempt, started beside a full sign-off run, was killed for memory
by the kernel in its detailed route.

The logic part matches the earlier runs: 24 of 529 end points change, 338 cells added (the
3 pointer flops on ``clknet_leaf_5_clk_regs``, stitched between ``u_bank_arbiter.issued[2]``
and ``issued[3]``), 140 revision A cells removed, none moved, 15,131 fill cells removed
around the new cells, and all 529 end points match revision B on 4,096 patterns. Revision
B's netlist gets the finish stage's register names before its cones are copied, so the
arbiter's renamed stage flops pair as before. 590 nets had changed and 912 were routed again
with the scan enables. The router converged in six passes (8,970, 2,053, 1,749, 2, 2 and
0)::

    eco: new logic on the routed block, setup slack -21.5 ps, hold slack 25.6 ps
    9_route: setup WNS -73.0 ps, TNS -312 ps, hold WNS 3.6 ps, 613838 cells, 29074 um2 of cells, slew 0, cap 0
    eco_equiv: every end point of the arbiter's cones matches revision B

The new logic's worst path runs through ``lane_read_enable`` to
``u_bank_crossbar.g_bank[7].u_sram.rd_en`` at -21.5 ps. On the database without post-route
repair the same ECO read -1.6 ps there (run eco_a1c42ac); which of the post-route stage's
cells costs the 20 ps was not traced.

Sign-off run signoff_eco_534b8a2
--------------------------------

Run ``signoff_eco_534b8a2`` is ``signoff run signoff/chol_eco.toml --record`` at commit
534b8a2 on revision B's final database, with the views of ``make views-eco``::

    PASS  frozen       10 of 10 items passed, 330 s
    PASS  rtl          7 of 7 items passed, 1168 s
    PASS  routing      6 of 6 items passed, 1365 s
    FAIL  slack        35 of 36 items passed, 776 s
            fail setup/func/SS: -0.073013 ns (at least 0), u_bank_crossbar.return_bank_d[2][3]$_DFF_P_/QN to
            u_scatter.g_lane[2].u_add.a[28]$_DFF_P_/D; 20 of 31693 endpoints miss, by 0.3116 ns in all
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL chol_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

Every check but slack passes on revision B, routing, DRC, LVS, ir, rtl, equiv and gatesim
among them, and the ECO goal of 400 cells reads 338. The two misses beyond revision A's 18
endpoints are the new logic's.

``make signoff-scripts-eco`` at commit a9fa694 ran the own checks on revision B: insertion
delay 353.5 ps (fail, as revision A), 12 of 265 port registers below 320 ps (fail, as
revision A), SLVT 3.0% (3,196 of 107,166), the timing models within 1 ps or 1% at SS, TT and
FF, scan shift through all eight chains (chain 5 now 1,786 flops) and the four-state reset
on revision B's RTL passed. The outline check failed for want of a floorplan report in
revision B's folder; commit a4bad0f points it at revision A's, which revision B keeps, and
the own checks at that commit pass it, with the same two failures as before.

Run eco_1a00feb: on the database of the second repair
------------------------------------------------------

``make eco`` at commit 1a00feb on revision A's final database after the post-route stage's
clock adjustments and the second repair (run fix_d0e8636, runs/post_route_clock_adjust.rst),
where the arbiter's paths to the panel banks' read enable registers keep 96.0 ps at least::

    eco: 24 of 529 end points change
    eco: 337 cells added (3 flops), 140 revision A cells removed
    eco: 3 flops stitched between u_bank_arbiter.issued\[2\]$_SDFF_PP0_ and u_bank_arbiter.issued\[3\]$_SDFF_PP0_
    eco: new flops on clock leaf clknet_leaf_5_clk_regs, now 23 sinks
    eco: new logic after placement, setup slack 12.7 ps, hold slack 7.8 ps
    eco: new logic after repair, 1 cells added by it, setup slack 12.7 ps, hold slack 19.5 ps
    eco: no new cell on a clock net
    eco: all 529 end points of the arbiter match revision B on 4096 patterns
    eco: 338 cells added, 140 removed, 0 moved, 15102 fill cells removed
    eco: 591 nets changed, 913 nets to route again with the scan enables
    eco: 0 routing markers left
    eco: new logic on the routed block, setup slack 9.0 ps, hold slack 25.7 ps
    9_route: slow corner, setup WNS 9.0 ps, TNS 0 ps, hold WNS 21.4 ps
    9_route: fast corner, setup WNS 267.4 ps, TNS 0 ps, hold WNS 1.9 ps
    eco_equiv: every end point of the arbiter's cones matches revision B

The router converged in seven passes (8,842, 1,816, 1,454, 22, 2, 2 and 0). The new logic
gains 30.5 ps against run eco_6af0e63, from the read enable registers' later
clocks and the repair's margin on the issue paths of revision A, and revision B's whole block
meets setup and hold on its extracted wires.

Sign-off run signoff_eco_4ed63d7
--------------------------------

Run ``signoff_eco_4ed63d7`` is ``signoff run signoff/chol_eco.toml --record`` at commit
4ed63d7 on revision B's final database of run eco_1a00feb, with the views of ``make
views-eco`` committed at commit 2639b5a::

    PASS  frozen       10 of 10 items passed, 378 s
    PASS  slack        36 of 36 items passed, 769 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  rtl          7 of 7 items passed, 1171 s
    PASS  routing      6 of 6 items passed, 1350 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS chol_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup is +9.0 ps at SS (``u_scatter.head_bank[6]`` to bank 7's read enable register, the new
logic), hold +1.9 ps, the static drop 2.83% on VDD and 1.86% on VSS at 186.3 mW, clock slew
40.4 ps at TT, and the ECO goal reads 338 cells against 400. The frozen check finds no change
of ports, pins, pin order, outline, M8 and M9, the clock tree or the placement outside its
exceptions.

``make signoff-scripts-eco`` at commit 4ed63d7 on the same database: the insertion delay
fails as revision A's (377.5 ps at bank 0's read enable register, both modes); port registers
(0 of 265 outside 320 to 350 ps), SLVT 3.1% (3,311 of 107,868), the outline, the timing models
at SS, TT and FF within 1 ps or 1%, scan shift through all eight chains (chain 5 holds 1,786
flops) and the four-state reset on revision B's RTL pass.

Run eco_df0ad60: on the database without the trunk tap
------------------------------------------------------

Run ``eco_df0ad60`` is ``make eco`` at commit df0ad60 on revision A's final database of the
flow at that commit (runs post_cf27e07 and fix_df0ad60 in runs/post_route_clock_adjust.rst),
where the read enable registers of banks 5 to 15 have one clock delay step each and those of
banks 0 to 4 none::

    eco: new logic after placement, setup slack 23.1 ps, hold slack 5.0 ps
    eco: new logic after repair, 1 cells added by it, setup slack 23.1 ps, hold slack 16.8 ps
    eco: no new cell on a clock net
    eco: all 529 end points of the arbiter match revision B on 4096 patterns
    eco: 338 cells added, 140 removed, 0 moved, 15134 fill cells removed
    eco: 591 nets changed, 913 nets to route again with the scan enables
    eco: 0 routing markers left
    eco: new logic on the routed block, setup slack 46.6 ps, hold slack 25.9 ps
    9_route: slow corner, setup WNS 31.0 ps, TNS 0 ps, hold WNS 21.3 ps
    9_route: fast corner, setup WNS 263.4 ps, TNS 0 ps, hold WNS 4.2 ps
    eco_equiv: every end point of the arbiter's cones matches revision B

The router converged in seven passes (8,757, 1,803, 1,510, 3, 1, 1 and 0). The new logic
gains 37.6 ps against run eco_1a00feb: revision A's issue paths to the read enable registers
keep 132.0 ps at least on this database (96.0 ps on the one before). The three new pointer
flops join ``clknet_leaf_5_clk_regs`` and chain 5 between ``u_bank_arbiter.issued[2]`` and
``issued[3]``, as before.

Sign-off run signoff_eco_ca3e350
--------------------------------

Run ``signoff_eco_ca3e350`` is ``signoff run signoff/chol_eco.toml --record`` at commit
ca3e350 on revision B's final database of run eco_df0ad60, with the views of ``make
views-eco`` committed at that commit::

    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS chol_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup is +31.0 ps at SS (``u_diag.operand_slot[1]`` to ``u_diag.fma_a[6]``, as in revision
A), hold +5.0 ps at FF and +21.3 ps at SS, clock slew 35.1 ps at TT, port skew 38.5 ps at SS
with none of 281 port registers over, the static drop 2.83% on VDD and 1.86% on VSS at
186.2 mW, and the ECO goal reads 338 cells against 400. The frozen check finds no change of
ports, logic outside its exceptions, clock tree, placement, pins, pin order, outline, M8 or
M9.

``make signoff-scripts-eco`` at commit c90ff85 on the same database passes every own check:
insertion delay 348.0 ps at SS at bank 10's write data register in both modes, port
registers (0 of 265 outside 320 to 350 ps), SLVT 3.1% (3,339 of 107,343), the outline, the
timing models at SS, TT and FF within 1 ps or 1% (worst +2.13 ps at 40 fF), scan shift
through all eight chains (chain 5 holds 1,786 flops and does not invert) and the four-state
reset on revision B's RTL.

Release run release_eco_0fe9078
-------------------------------

Run ``release_eco_0fe9078`` is ``signoff run signoff/chol_eco.toml --release`` at commit
0fe9078 on the same database and views as run signoff_eco_ca3e350::

    PASS  frozen       10 of 10 items passed, 314 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chol_eco: 31 passed; not applicable: antenna, levels, faults

Its report gives ``release: true`` and nothing left unrun; its figures equal those of run
signoff_eco_ca3e350.
