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
