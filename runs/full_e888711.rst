Third full pass: the 2 x 1 array
================================

Run ``full_e888711`` is the first full pass on the 2 x 1 array (RTL of commit 5114408,
95,682 cells) and its outline of 258.39 x 172.26 um at 52%. Placement and the clock tree
ran with the scripts of commit 0095089 at 4 threads, global routing and repair with those
of commit e888711, which differ only in the route stage, and detailed routing at the
12 threads that the stage pins. The run went through scratch checkouts of those commits.
The floorplan of the run has the index maps both facing east. Commit 8891fe1 turned the
second map to face the first, because its face opened onto 19.04 um, not 20 um, and the
floorplan check failed; that floorplan has passed the check at global placement but has
not been through a full pass.

Placement density
-----------------

At the placer's target of 0.60 (commit bb931aa) the worst 10 um bin went from 69.5% after
placement to 85.4% after the tree, with 19 bins over 70%. The tree's leaf and skew
buffers took 12 to 25% of those bins and hold buffers up to 11%, among the diagonal
unit's, the array's and the stream ports' registers. Global routing on that placement
ran its extra rounds for 35 minutes, turning off the clock's non-default rule net by net
(``GRT-0273``), and was stopped. At a target of 0.50 (commit 0095089) the same netlist
gave these figures:

=============================  ========  ======  =========  ========  =======  ==========  =========
Stage                          WNS (ps)  TNS     Hold (ps)  Cells     Area     Worst bin   Time
=============================  ========  ======  =========  ========  =======  ==========  =========
placement, 0.60                +3.0      0       -14.8      98,047    13,576   69.5%       --
clock tree, 0.60               -9.7      -47     -9.6       103,900   14,566   85.4% (19)  --
placement, 0.50                +1.5      0       -15.2      98,304    13,635   60.4%       17 min
clock tree, 0.50               -5.6      -15     -2.5       104,073   14,566   70.7% (1)   6 min
global route, before repair    -442.7    -105,658 -90.4     104,073   14,566   --          --
global route, after repair     -123.4    -1,893  -20.4      106,185   14,791   70.9% (1)   57 min
=============================  ========  ======  =========  ========  =======  ==========  =========

Cell area is in um2, TNS in ps, and the bracket gives the bins over 70%. The tree has
1,486 buffers for 14,410 sinks, 333 skew buffers (583 at 0.60) and 3,248 hold buffers.

Global routing and its repair
-----------------------------

Global routing left 4 cells of overflow (18 in all, on M2 and M4 to M6) with 32.6% of
the tracks used. The global routes read 437 ps worse than the placement estimates. Slew
on nets of fanout 7 to 10 drove most of it (254 slew and 6 capacitance misses, repaired
with 524 buffers), and the worst hold paths ended at the macros: the descriptor table's
inputs at -90.4 ps at FF, whose clock buffer beside the macro took 201 ps at FF behind
the long net from its registers' branch, so the macro was clocked 160 ps after its
registers.

In incremental mode the setup repair stopped on ``GRT-0228`` (an edge's usage wrapped to
65533). With the tree's non-default rules taken off it ran, but the port registers were
then clocked at 347 to 410 ps and hold took 4,737 buffers. Commit e888711 repairs without
incremental routing and routes the whole block again: setup was met on the old routes
(+0.055 ps) and hold added 1,436 buffers, but on the new routes setup was -123.4 ps, on
paths from the crossbar's return registers to the scatter lanes' adders, with slew up to
280 ps on nets whose routes had changed. The stream port registers were clocked at 312.2
to 336.6 ps on the global routes before their 27 buffers.

Detailed routing
----------------

Detailed routing started from the repaired global routes with no pass cap, at 12 threads.

==== ===========  ================  ==================
Pass Violations   Time (minutes)    full_cf5392d
==== ===========  ================  ==================
0    53,269       16                81,907, 21 min
1    13,829       19                27,770, 25 min
2    12,583       15                --
3    4,473        10                --
4    3,356        6                 --
5    2,887        6                 --
6    2,583        5                 --
7    2,377        5                 --
==== ===========  ================  ==================

The router's report after pass 5 (route_drc.rpt-5.rpt) lists 2,887 markers: 2,626 Rect
Only (1,069 on M5, 1,068 on M4, 381 on M2, 72 on M3, 36 on M6), 195 Metal Spacing, 23
Shorts, 21 Recheck, 13 end-of-line keep-out and 8 cut spacing. Every Rect Only marker
and 176 of the Metal Spacing markers lie on the 707 clock trunk nets that carry the
tree's non-default rule of double width and double spacing, 2,834 of the 2,887 in all.
The kit marks M2 to M7 RECTONLY and RIGHTWAYONGRIDONLY, and a wire of twice the width
makes shapes that are not rectangles where it meets a via or turns. The router mends
them slowly, by about 10% a pass from pass 4 on. Only 53 markers lie on signal nets. The markers are densest
at x 180 to 200 um, y 40 to 60 um (282 in that 20 um square), among the diagonal unit's
trunks. The fix is a clock rule of default width with the double spacing, which was not
tried in this pass. The clock tree's latency and slew with narrower trunks are unknown,
so the next pass must judge the tree again after global routing.

The route was stopped after pass 7, because at 5 to 6 minutes and about 10% fewer
markers a pass it was far from converging, and the markers that remained are the
rule's. Detailed routing then ran again from the same global routes
with a cap of two passes (``ROUTE_LAST_PASS=1``, a trial setting) to give a database
for the finish stage.

CI
--

``.ci/run`` on a clean clone of commit 8891fe1, with an empty home and only the tool
paths in the environment (run ci_8891fe1), passed in 20 minutes 28 seconds: lock,
design, bench, coverage and mutants pass, the early sign-off run on the global placement
judged the constraints and taps, and the floorplan check passed on the turned index map.
The same run on a clean clone of commit 0a2ea89 (run ci_0a2ea89) passed in 17 minutes
28 seconds. On a clean clone of commit 68d2037 (run ci_68d2037) it passed in 14 minutes 59 seconds.
The first pass of detailed routing, run again from the same global routes at
12 threads, gave the same 53,269 markers.

Finish on the capped routes
---------------------------

The capped detailed route left 13,829 markers, the same count as pass 1 of the uncapped
route. The finish stage ran on the detailed routes as they were (the routed database copied in
as the post-route database), at 8 threads, in 7 minutes. At the same time the post-route
stage (flow/post_route.tcl) ran for the first time, on the same routes, and stopped in
its first repair at ``RSZ-0074``: the resizer could not build a tree from the global
routes for one net, whose global route reached one of its two pins. It renamed 10 repair cells
inside the arbiter with its prefix. Its timing is on the extracted wires:

==============================  ========  ======  =========  =========
Database                        WNS (ps)  TNS     Hold (ps)  Hold bufs
==============================  ========  ======  =========  =========
global routes after repair      -123.4    -1,893  -20.4      --
detailed routes, estimate       -123.7    -1,915  -20.4      --
final, extracted                -104.9    -973    -9.1 (FF)  4,678
==============================  ========  ======  =========  =========

Extraction read 18.5 ps better than the global routes, where run full_cf5392d read
58 ps worse, so the scaled wire model of commit 0ed5fb8 now errs on the safe side for
data paths. The worst path runs from the crossbar's return register of bank 0 through
six AO221 cells of the scatter lane's operand select to lane 0's adder, with its capture
clock 44 ps earlier than its launch clock. The final report counts 119 slew and 2
capacitance misses.

Own checks
----------

Run on the final database one by one, with the commands of ``make signoff-scripts``
except the views check, since no views were built from this database:

=======================  =====  ===============================================================
Check                    State  Result
=======================  =====  ===============================================================
check_insertion_delay    PASS   329.5 ps at SS at most (flops 266.3 to 329.5 ps, mean 288.3 ps), both modes
check_vt_mix             PASS   3,137 of 106,185 cells SLVT, 3.0%
check_port_registers     FAIL   265 of 265 outside 320 to 350 ps, 283.1 to 314.9 ps, mean 300.4 ps
check_outline            PASS   1.500, 52.1% at the floorplan, signals on M1 to M7
check_eco_room           FAIL   arbiter region 32.0 x 20.2 um at 47.8% against a mean of 44.9%
scan shift simulation    PASS   all eight chains
four-state reset (R1)    PASS   no unknown control output in 602 cycles
check_views              --     not run
=======================  =====  ===============================================================

On the extracted wires the tree is about 50 ps faster than the placement estimate that
balanced it: the leaves' late arrivals were 337 to 384 ps at SS on that estimate, and the
flops are clocked at 266.3 to 329.5 ps. The port registers' buffers on the global routes
aimed at 325 to 348 ps, and the registers came out at 283.1 to 314.9 ps. The clock wire
model (``set_wire_rc -clock -layer M5``) is too slow for the double-width trunks, so the
skew target and the port window must be measured on extracted wires in the next pass.

Picture
-------

runs/chol_final.png is this run's final database drawn by ``make image-final``, reduced to
700 pixels and 64 colours, signal wires over the cells and supply nets hidden. It replaces
the picture of run full_cf5392d.

Partial sign-off run
--------------------

``signoff run signoff/chol.toml --only size,structure,placement,macros,grid,power,ir,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 8`` ran on
this final database (signoff 1.6d, run partial_e888711), and ended in SIGNOFF FAIL on the goals error below. It is no
sign-off. The
routing, drc, lvs, function and netlist checks were left out, because the routes were
capped and those checks would fail on the 13,829 markers or had passed unchanged.

============  ======  ======================================================================
Check         State   Result
============  ======  ======================================================================
size          pass    the synthesized netlist within 1.5 times the planned cells
structure     pass    6 of 6
placement     pass    4 of 4
grid          pass    7 of 7
macros        pass    19 of 19
power         pass    187.1 mW on the workload at TT, 100% of pins annotated
ir            miss    3.10% on VDD (21.7 mV at clkbuf_macro_4, y 171.45 um, the top edge
                      over the upper bank row), 1.78% on VSS, against 3%
parasitics    pass    3 of 3
corners       pass    11 of 11
slack         miss    setup -104.9 ps at SS, 40 endpoints, TNS -0.97 ns, from the crossbar's
                      return register to scatter lane 0's adder; hold -9.1 ps at FF, 24
                      endpoints at bank 6's write data, and -1.1 ps at TT, 2 endpoints on a
                      stream-in scan path, in both modes
electrical    miss    119 slew misses at SS (worst 619 ps against 320 ps), 2 capacitance
                      misses (25.4 fF against 23.0 fF)
clocks        miss    clock slew 66.2 ps at TT at 6 of 14,266 pins against 60 ps, at
                      bank 6's write data registers, in both modes
sdc           pass    20 of 20
constrained   pass    19 of 19
exceptions    pass    all
goals         error   die area 46,389 um2 against 53,200 um2 passes; the cycle goal has no
                      figure, because the bench was left out of this run
============  ======  ======================================================================

The static drop fell from 5.82% and 7.45% (run full_cf5392d) to 3.10% and 1.78% with the
mesh of commit 2a4b7e2 and the bumps of commit f3ed40f. VDD now misses by 0.1 point at the
top edge, where the upper bank row stands flush with the core edge. The top row of VDD
bump points is at y 118 to 132 um and that of VSS at y 143 to 157 um, so the VDD current
of the upper row travels about 25 um further.

Not run
-------

No full sign-off run was made on this database. The views, the revision B ECO on this
database and the views check were not run.
