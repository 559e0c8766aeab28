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
