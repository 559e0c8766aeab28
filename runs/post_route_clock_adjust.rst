Post-route stage with clock adjustments and repeated reads of the extracted wires
=================================================================================

Every run below starts from the detailed routes of run full_2db17d8 (``9_route.odb``,
extracted: setup -121.6 ps at SS, TNS -2,137 ps, hold -23.2 ps at FF, 142 slew and 2
capacitance misses), as the runs of runs/post_route_2db17d8.rst do. The figures are from
the stage's log (``post_route.log``) and from a session that reads the stage's database with
the function mode's constraints and its extracted wires, as the sign-off run does.

What the sign-off database of run signoff_ff2c954 showed
--------------------------------------------------------

Read on ``final.odb`` and ``final.spef`` of that run (commit 534b8a2):

- The 18 failing endpoints start at the crossbar's return registers
  (``u_bank_crossbar.return_bank_d[*][*]``, 16 flops), but for ``u_diag.fma_b[12]``. Their
  clock arrives at 331.3 to 341.5 ps (late, SS) from the leaves 0, 1 and 245 of ``clk_regs``;
  the lanes' adders capture at 283.9 ps early through ``u_scatter.u_lane_gate``. The
  registers' own inputs have 891.9 to 978.6 ps of setup slack, and no functional hold path
  from their outputs lies within 80 ps: the 16 paths under 80 ps are the scan paths to the
  next flop of the chain (17.3 ps at least, FF).
- The same endpoints have 156 to 304 ps of setup slack from the panel banks' read data, so
  the return registers' select, not the bank word, sets the paths.
- The repair of run post_0774d02 ended at +10.1 ps in its own view. The same netlist read
  -93.6 ps on the extracted wires of the same routes (``9_post_route_repaired.odb`` with
  ``9_route.spef``), and the worst path was untouched but for a Vt swap of the AND3 gate
  ``_110162_``, whose net of 18.9 fF and 36 ps of wire delay the repair had timed as a short
  placement estimate. The resizer estimates again every net of a cell that it changes.
- The port register figure of the stage was the late arrival divided by the late derate,
  which read 8.6 ps later than the own check's midpoint of the early and late arrivals: the
  12 m_axis_tdata registers at 317.4 to 318.1 ps by the check were at 326.0 to 326.7 ps by
  the stage, inside its 325 ps window, and got no buffer.
- Revision B lengthens the paths to the panel banks' read enable registers by 19 to 69 ps
  (banks 3 to 9, run eco_6af0e63), and revision A left 40.8 ps at bank 7. The read enable
  registers' outputs have 718.4 to 784.4 ps of setup slack and their inputs 98.0 to 181.5 ps
  of hold slack.
- The latest clock sinks (353.4 ps) are the panel banks' write registers under their write
  clock gates, with bank 10's behind five delay buffers, and 581 sinks are later than 343 ps,
  across the write gates of banks 0, 1, 2 and 10 and the diagonal unit's strip gates. Resizing
  ``delaybuf_37`` or ``delaybuf_35`` did not lower the latest sink (352.9 ps at best, in the
  session on the extracted wires), and taking bank 10's gate and macro buffer off
  ``delaybuf_35`` left bank 0 at 351.1 ps.

The changes (commit 9b63453)
----------------------------

``flow/clock_adjust.tcl`` and ``flow/post_route.tcl``:

- The 16 return registers are clocked through a BUFx8 of their own, placed at their centroid,
  from the input net of the tree buffer one level above their common ancestor
  (``clknet_2_0_0_clk_regs``, 248.5 ps at its loads).
- Each read enable register gets up to two BUFx8 steps of clock delay while its midpoint
  arrival stays at or below 335 ps.
- The port register window takes the own check's midpoint arrival.
- While setup is repaired, the read enable registers' capture clocks carry 118 ps of setup
  uncertainty (the constraints' 33 ps and 85 ps for revision B).
- Setup is repaired in three passes, and the extracted wires are read again after each pass,
  except on the clock nets that the adjustments changed, which keep their estimates.

An earlier form of the same commit also moved the root buffer of the clock gates' and macros'
tree (``clkbuf_0_clk``, 102.8 um from the clock port) beside the port. On placement estimates
it made the whole tree about 35 ps earlier and the stage then put 87 buffers in front of port
registers; the port net's estimate had read 6.7 ps where its extracted wire reads 29.6 ps, so
the shift could not be trusted before routing. The run was stopped before routing and the
move taken out.

Run post_9b63453
----------------

::

    9_post_route_before: setup WNS -121.6 ps, TNS -2137 ps, hold WNS -23.2 ps
    clock_adjust: 16 registers of u_bank_crossbar.return_bank_d* clocked through clkearly_return from the input net of clkbuf_4_0_0_clk_regs (clknet_2_0_0_clk_regs)
    9_post_route: 10 port register buffers on 39 leaves
    9_post_route: 22 read enable clock buffers
    9_post_route_clock: setup WNS -61.2 ps, TNS -677 ps, hold WNS -31.1 ps
    9_post_route_pass_1: setup WNS -20.4 ps, TNS -37 ps, hold WNS -25.8 ps
    9_post_route_pass_2: setup WNS -6.5 ps, TNS -12 ps, hold WNS -25.8 ps
    9_post_route_pass_3: setup WNS 10.8 ps, TNS 0 ps, hold WNS -25.8 ps
    9_post_route: arbiter issue paths to the read enable registers, worst setup slack 96.3 ps
    [INFO RSZ-0032] Inserted 242 hold buffers.
    9_post_route: 433 cells added, 36 resized or moved, 38 swapped in place to another Vt, 877 nets changed, 1198 nets to route again with the scan enables
    [INFO DRT-0199]   Number of violations = 13445.   (pass 0; 0 after pass 6)
    9_post_route: slow corner, setup WNS -18.5 ps, TNS -102 ps, hold WNS -1.8 ps
    9_post_route: fast corner, setup WNS 263.0 ps, TNS 0 ps, hold WNS -21.0 ps

Each pass's own table ended at +10.6 ps (pass 1) and +10.6 ps (pass 2); the wires read again
after them gave -20.4 and -6.5 ps, so the repeated read is what brought the passes together.
On the extracted wires after routing, setup misses by 18.5 ps at 11 endpoints: lanes 0 and 1
from return registers ``[0][0]``, ``[0][2]`` and ``[1][0]`` (-18.5 to -0.9 ps), and the
diagonal unit's ``fma_a`` and ``pivot_estimate`` from ``u_diag.operand_slot[1]`` (-9.2 to
-3.1 ps). The return registers' clock reads 302.4 to 305.4 ps (late), 29 to 36 ps earlier
than before. The read enable paths keep 77.4 ps at least. Hold misses at FF at 30 endpoints
or more (the session listed 30): the scan input of bank 3's read enable register (-21.0 ps, its clock two steps
later), the update buffers' write data pins from ``u_array.ub_wr_data`` (-10.7 ps) and
``u_array.wr_data`` from the write queues (-7.5 ps). The hold repair had read those nets
with the whole old wire on the part that keeps the driver, which is slower than the new
routes; the next commit repairs hold on placement estimates of the split nets.

Run post_9799853
----------------

Commit 9799853 repairs setup 30 ps above the hold repair's margin and repairs hold with the
nets that new cells split on placement estimates::

    9_post_route_clock: setup WNS -61.2 ps, TNS -677 ps, hold WNS -31.1 ps
    9_post_route_pass_1: setup WNS -20.5 ps, TNS -31 ps, hold WNS -25.7 ps
    9_post_route_pass_2: setup WNS 1.7 ps, TNS 0 ps, hold WNS -25.7 ps
    9_post_route_pass_3: setup WNS 18.9 ps, TNS 0 ps, hold WNS -25.7 ps
    9_post_route: arbiter issue paths to the read enable registers, worst setup slack 127.1 ps
    9_post_route_hold_view: setup WNS 18.9 ps, TNS 0 ps, hold WNS -31.1 ps
    [INFO RSZ-0032] Inserted 149 hold buffers.
    9_post_route: 439 cells added, 65 resized or moved, 144 swapped in place to another Vt, 964 nets changed, 1285 nets to route again with the scan enables
    [INFO DRT-0199]   Number of violations = 16012.   (pass 0; 0 after pass 6)
    9_post_route: slow corner, setup WNS -14.8 ps, TNS -18 ps, hold WNS -11.1 ps
    9_post_route: fast corner, setup WNS 263.1 ps, TNS 0 ps, hold WNS -30.2 ps

Setup misses at three endpoints, all lane adders behind the return registers (-14.8 ps at
``u_scatter.g_lane[0].u_add.a[22]`` from ``return_bank_d[0][0]``, -2.1 and -1.0 ps); the read
enable paths keep 96.4 ps at least. Hold got worse at the same endpoints as in run
post_9b63453 (-19.1 ps at the update buffers' write data, -30.2 ps at bank 3's read enable
scan input). The hold path to ``u_update_buffers.g_buffer[1]``'s ``wd_in[0]`` shows why: its
capture clock runs through ``clkbuf_4_0_0_clk_regs``, whose stage (the wire from
``clkbuf_2_0_0_clk_regs`` and the cell) took 29.4 ps at FF on the routes of run
signoff_ff2c954 and 47.1 ps on these. That wire belongs to ``clknet_2_0_0_clk_regs``, the
net that the return registers' new buffer taps, which the stage routes again as a whole; the
stage had timed it on a placement estimate. The subtree of ``clkbuf_4_0_0_clk_regs`` (the
update buffers' macro clocks among it) is therefore 17.7 ps later at FF than the stage saw.
The second repair below (flow/post_route_fix.tcl, commit d0e8636) repairs on these routes as
they stand.

Run fix_d0e8636: the second repair
----------------------------------

``make post_route_fix`` at commit d0e8636 on the routes of run post_9799853: slew and load,
then setup in two passes at 30 ps margin with the extracted wires read again after each, then
hold with the split nets on placement estimates; the tree is not changed::

    9_post_route_fix_before: setup WNS -14.8 ps, TNS -18 ps, hold WNS -30.2 ps, 107143 cells
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0051] Resized 48 instances: 15 up, 0 up match, 0 down, 33 VT
    9_post_route_fix_pass_1: setup WNS 4.8 ps, TNS 0 ps, hold WNS -30.2 ps
    9_post_route_fix_pass_2: setup WNS 18.6 ps, TNS 0 ps, hold WNS -30.2 ps
    [INFO RSZ-0046] Found 335 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 214 hold buffers.
    9_post_route_fix: 527 cells added, 15 resized or moved, 34 swapped in place to another Vt, 1083 nets changed, 1405 nets to route again with the scan enables
    [INFO DRT-0199]   Number of violations = 9899.   (pass 0; 0 after pass 6)
    9_post_route_fix: 0 routing markers left
    9_post_route_fix: slow corner, setup WNS 20.5 ps, TNS 0 ps, hold WNS 21.5 ps
    9_post_route_fix: fast corner, setup WNS 268.7 ps, TNS 0 ps, hold WNS 2.1 ps

The stage's count of added cells (527) is of cells missing from its snapshot before the repair;
the resizer's own lines name 4 + 2 + 214 = 220 buffers. The difference was not traced.

The finish stage (commit d0e8636) keeps these figures: setup +20.5 ps at SS, hold +2.1 ps at FF
and +21.5 ps at SS, no slew or capacitance miss, 6,180 hold buffers. On the final database and
its extraction, read with the function mode's constraints:

- The worst setup path (+20.5 ps) runs from ``return_bank_d[1][0]`` to
  ``u_scatter.g_lane[1].u_add.a[6]``. The return registers' new buffer ``clkearly_return``
  (BUFx8, 16 loads, 23.8 fF) takes 75.0 ps at SS, and their clock arrives at 318.8 ps late
  against 331 to 342 ps before.
- The read enable paths of the arbiter keep 96.0 ps at least (bank 7's was 40.8 ps).
- The own checks on this database: port registers PASS, 0 of 265 outside 320 to 350 ps
  (324.2 to 343.6 ps); insertion delay FAIL, 377.3 ps at bank 0's read enable register in both
  modes. The read enable registers of banks 0 to 4 got two buffer steps each, taken as 17 ps
  on estimates, and read 368.6 to 377.3 ps on the extracted wires of the final database; the
  others read 322.4 to 341.3 ps. On the final database 463 sinks are later than 348 ps; besides the read enable
  registers, 270 are later than 350 ps, at most 353.9 ps, in the array's registers under
  ``clkbuf_2_0_0_clk_regs`` (whose output net the return registers' buffer taps) and in the
  write registers of banks 0, 1, 2 and 10.

Sign-off runs of revision A
---------------------------

Run ``signoff_1a00feb`` is ``signoff run signoff/chol.toml --record`` at commit 1a00feb on the
final database of the flow at commit d0e8636, with the views rebuilt at that commit. Every
check passed but slack, which failed only on its pending row::

    FAIL  slack        36 of 37 items passed, 693 s
            fail pending/*: nothing fails under the pending row chol:slack: remove the row
    SIGNOFF FAIL chol (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Setup is +20.5 ps at SS, hold +2.1 ps at FF and +21.5 ps at SS, no slew or capacitance miss,
clock slew 40.4 ps at TT, the static drop 2.83% on VDD and 1.86% on VSS at 186.3 mW, 0 routing
violations. The row was removed at commit 2639b5a. Run ``signoff_4ed63d7``, ``signoff run
signoff/chol.toml`` at commit 4ed63d7 on the same database, compares its figures with
runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 658 s
    PASS  routing      6 of 6 items passed, 1345 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chol: 30 passed; not applicable: frozen, antenna, levels, faults

The clock path to bank 0's read enable register on the final database (capture edge at SS)
shows both parts of the miss: the wire from ``clkbuf_2_0_0_clk_regs`` to
``clkbuf_4_0_0_clk_regs``, a branch of the net that the return registers' buffer taps, takes
22.7 ps with an 82.1 ps slew at its end (12.2 ps and 46.5 ps on the routes of run
signoff_ff2c954), and the two delay steps take 20.7 and 18.3 ps. The next change keeps the
tap off that branch or drops the second step under ``clkbuf_4_0_0_clk_regs``.

CI (``.ci/run`` on a clean clone of commit 1ad2dc9, empty HOME) passed in 14 minutes 41 seconds
(run ci_1ad2dc9); it runs no stage after global placement, so these stages are not in it.

The insertion delay miss, read on the final database of run fix_d0e8636
------------------------------------------------------------------------

Sessions on ``final.odb`` and ``final.spef`` of run fix_d0e8636 and on ``9_route.odb`` with
its extraction, function mode, midpoint arrivals at SS:

- The tap net's new route is about 2.5 times as long as before and runs on M5 to M7, where
  the route before it was mostly M3 and M4. It put ``clkbuf_4_0_0_clk_regs`` at 245.8 ps
  (233.0 ps before) and ``clkbuf_4_2_0_clk_regs`` and ``clkbuf_4_3_0_clk_regs`` at 261.7 and
  262.9 ps (240.9 and 240.8 ps before): the array's leaves under them, below 345 ps before,
  reached 353.9 ps.
- The read enable registers of banks 0 to 4 had 146.8 to 210.9 ps of setup slack on the
  routes before the stage (238.9 to 294.8 ps on the final database), so their two steps were
  not needed. The stage gave them steps by room alone, on an arrival that the tap net's
  estimate put 23 ps early (294.3 ps for bank 0 in the stage against 317.6 ps extracted).
- Bank 10's write registers were already at 352.7 ps on the routes before the stage, and
  those of banks 0, 1 and 2 and the strip registers of the diagonal unit at 347 to 350.3 ps,
  behind clock gates of low threshold voltage (``ICGx2_ASAP7_75t_L``). With the 48 write and
  strip gates swapped to the super-low variant in a session on the final database, the
  latest write register read 347.5 ps against 352.8 ps.
- The lanes' adders, which capture the return registers' paths, hang under
  ``u_scatter.u_lane_gate`` with 1,084 sinks at up to 333.0 ps; no path from them to a
  register outside their subtree has less than 80 ps of setup slack, and the worst hold path
  into them has 5.8 ps at FF (a scan input), on the routes before the stage.

The changes (commits e788a0e, c560d5b and cf27e07)
--------------------------------------------------

``flow/clock_adjust.tcl`` and ``flow/post_route.tcl``, which now uses the procedures of
``flow/post_route_lib.tcl``:

- No tap on the tree's trunk: the return registers stay on their leaves.
- Each clock gate of low or regular threshold voltage whose latest sink is later than
  340 ps takes the super-low variant of the same cell, which keeps its place and wires.
- Each leaf of the lanes' gate subtree whose registers capture a path with less than 20 ps of
  setup slack gets BUFx8 steps between its driver and its registers, at most three, taken as
  22 ps each, while its latest sink stays at or below 340 ps and the paths that its registers
  launch keep 10 ps. A whole-subtree delay after the gate (commit e788a0e) found no room
  (latest sink 333.0 ps): its run, post_e788a0e, read -121.6 ps after the clock
  adjustments and was stopped before its repair. The run at commit c560d5b stopped on
  EST-0104 at the first buffer after the gate swap, which commit cf27e07 mends by setting
  the parasitics up again after the swap.
- Each read enable register gets delay steps only while its setup slack is under 140 ps, at
  most two, taken as 21 ps each, while its clock stays at or below 340 ps.

Run post_cf27e07
----------------

::

    9_post_route_before: setup WNS -121.6 ps, TNS -2137 ps, hold WNS -23.2 ps
    9_post_route: 22 clock gates swapped to the super-low threshold voltage
    9_post_route: 22 buffers in front of the lanes' late capture leaves
    9_post_route: 13 port register buffers on 39 leaves
    9_post_route: 11 read enable clock buffers
    9_post_route_clock: setup WNS -98.6 ps, TNS -1224 ps, hold WNS -32.2 ps
    9_post_route_pass_1: setup WNS -63.9 ps, TNS -269 ps, hold WNS -32.2 ps
    9_post_route_pass_2: setup WNS -33.8 ps, TNS -149 ps, hold WNS -32.2 ps
    9_post_route_pass_3: setup WNS -20.9 ps, TNS -56 ps, hold WNS -32.2 ps
    9_post_route: arbiter issue paths to the read enable registers, worst setup slack 125.8 ps
    [INFO RSZ-0032] Inserted 128 hold buffers.
    9_post_route: 405 cells added, 114 resized or moved, 200 swapped in place to another Vt, 1033 nets changed, 1353 nets to route again with the scan enables
    [INFO DRT-0199]   Number of violations = 17389.   (pass 0; 0 after pass 7)
    9_post_route: slow corner, setup WNS 19.4 ps, TNS 0 ps, hold WNS 13.0 ps
    9_post_route: fast corner, setup WNS 262.9 ps, TNS 0 ps, hold WNS -0.7 ps

The 22 swapped gates are the write gates of banks 0, 1, 2 and 10, the read gates of banks 8,
10, 11 and 14, 13 strip gates of the diagonal unit and the stream input's port gate. Leaves
17 and 51 of the lanes' subtree took two steps, 18 others one. The read enable registers of
banks 0 to 4 took none, the others one each.

Setup on the extracted wires after routing (+19.4 ps) is better than the last pass read on
the old wires with the split nets as estimates (-20.9 ps). ``scripts/trace_pass_view.tcl``
times the last view's worst path, ``u_bank_crossbar.return_bank_d[2][2]`` to
``u_scatter.g_lane[2].u_add.a[5]``, on ``9_post_route_repaired.odb`` with the stage's
filtered file of the first route's wires (``TRACE_VIEW=pass``), and on ``9_post_route.odb``
with the stage's extraction (``TRACE_VIEW=routed``), both in the build folder of this run
(reports trace_pass_view_pass.txt and trace_pass_view_routed.txt, the script as committed
with this record)::

    trace_pass_view pass: 9_post_route_repaired.odb with 9_route_kept.spef, setup WNS -20.9 ps at the slow corner
    trace_pass_view routed: 9_post_route.odb with 9_post_route.spef, setup WNS 19.4 ps at the slow corner

    net         driver after the repair                    pass view        routed
    _025309_    return_bank_d[2][2]  SDFHx2 -> SDFHx3 SL   28.9 fF  433.1    22.1 fF  434.0 ps at QN
    _035588_    _109475_  BUFx2 SL -> BUFx3 L              38.2 fF  711.8    24.5 fF  670.8 ps at Y
    _035761_    _109666_  BUFx3 SL -> BUFx4f SL            29.1 fF  835.2    28.7 fF  742.8 ps at Y
    data arrival at a[5]/D                                          1382.1           1287.1 ps
    capture clock at a[5]/CLK                                       1414.5           1413.6 ps
    slack                                                           -20.9            +74.9 ps

The repair resized the three drivers to a larger footprint, so the stage legalized them
(moved by up to 2.9 um) and routed their nets again. The pass view timed the new cells on
the first route's wires of those nets: 22.0 and 32.6 fF of wire in 9_route.spef for
``_025309_`` and ``_035588_``, against 15.3 and 19.0 fF in 9_post_route.spef after the
incremental route. The shorter new wires and the slews that follow them take 95 ps off the
data arrival, while the capture clock stays within 1 ps. The pass views cannot see a new
route before it is made, so the passes' margin (30 ps above the hold repair's) stays.

The same trace found a fault in ``read_routes_except`` (flow/post_route_lib.tcl): it wrote
the listed names with the database's bracket escapes doubled, while the parasitics file
escapes every character but letters, digits and underscores, so no listed net with a bracket
or a dot in its name was left out of the filtered file. The lanes' 20 split clock leaves
(``clknet_leaf_*_u_scatter.g_lane[0].u_add.clk``) kept their first routes' wires, with
their moved sinks, in every repair pass: the pass view warns 1,001 times that a pin of the
file is not on its net (STA-1651), and times leaf 19's buffer at 23.5 ps into 9.7 fF,
against 21.0 ps into 1.0 fF routed. Of the 360 nets that the hold view listed, 87 matched
and 63 more match with the file's escaping (the other 210 are new nets that the file does
not hold). The mended procedure is on branch post-route-spef-names (commit f822506); it
changes the post-route stage's inputs, so it waits for a full run, and the final databases
of both revisions were made without it.
The own checks on ``9_post_route.odb`` and its extraction (function mode, SS): insertion
delay PASS, 347.6 ps at ``u_bank_crossbar.g_bank[10].u_sram.wr_data[43]`` (flops from 268.6
ps); port registers PASS, 0 of 265 outside 320 to 350 ps (324.2 to 345.3 ps).

Run fix_df0ad60: the second repair and the finish stage
-------------------------------------------------------

``make post_route_fix`` and ``make finish`` at commit df0ad60 on the routes of run
post_cf27e07. The second repair now takes four setup passes (two before)::

    9_post_route_fix_before: setup WNS 19.4 ps, TNS 0 ps, hold WNS -0.7 ps, 107109 cells
    9_post_route_fix_pass_1: setup WNS 17.7 ps, TNS 0 ps, hold WNS -0.7 ps
    9_post_route_fix_pass_2: setup WNS 23.6 ps, TNS 0 ps, hold WNS -0.7 ps
    9_post_route_fix_pass_3: setup WNS 30.7 ps, TNS 0 ps, hold WNS -0.7 ps
    9_post_route_fix_pass_4: setup WNS 30.7 ps, TNS 0 ps, hold WNS -0.7 ps
    [INFO RSZ-0032] Inserted 34 hold buffers.
    9_post_route_fix: 36 cells added, 2 resized or moved, 2 swapped in place to another Vt, 77 nets changed, 400 nets to route again with the scan enables
    [INFO DRT-0199]   Number of violations = 7530.   (pass 0; 0 after pass 4)
    9_post_route_fix: slow corner, setup WNS 31.2 ps, TNS 0 ps, hold WNS 21.5 ps
    9_post_route_fix: fast corner, setup WNS 263.6 ps, TNS 0 ps, hold WNS 4.2 ps
    final: setup WNS 31.1 ps, TNS 0 ps, hold WNS 4.2 ps, 628366 cells, 29478 um2 of cells
    final: 5643 hold buffers in the block

The final database holds 107,145 cells on 14,828 um2 without fill (628,366 cells and
29,478 um2 with it), 5,643 of them hold buffers, against 107,670 cells and 6,180 hold
buffers in run fix_d0e8636. The fourth pass found no setup violation at its margin.

Sign-off run signoff_c90ff85
----------------------------

Run ``signoff_c90ff85`` is ``signoff run signoff/chol.toml --record`` at commit c90ff85 on
the final database of the flow at commit df0ad60, with the views committed at commit
b26ed66::

    PASS  slack        36 of 36 items passed, 643 s
    PASS  clocks       10 of 10 items passed, 977 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  routing      6 of 6 items passed, 1275 s
    SIGNOFF PASS chol: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +31.1 ps at SS, from ``u_diag.operand_slot[1]`` to ``u_diag.fma_a[6]``: the
return registers' paths into the lanes' adders are no longer the worst. Hold is +4.5 ps at
FF and +21.5 ps at SS, no slew or capacitance miss, clock slew 35.1 ps at TT, port skew
38.2 ps at SS with none of 281 port registers over, the static drop 2.83% (19.8 mV) on VDD
and 1.86% on VSS at 186.2 mW, 0 routing violations.

``make signoff-scripts`` at commit b26ed66 on the same database passes every own check:
insertion delay 348.1 ps at SS at ``u_bank_crossbar.g_bank[10].u_sram.wr_data[43]`` in
both modes (flops 268.6 to 348.1 ps, 39 macro clock pins 228.8 to 320.6 ps), port registers
0 of 265 outside 320 to 350 ps (324.1 to 345.9 ps), SLVT 3.1% (3,340 of 107,145), outline
and layers, revision B room (44.5% against a mean of 45.1%), the timing models at SS, TT
and FF within 1 ps or 1% (worst +2.13 ps at 40 fF), scan shift through all eight chains of
1,783 flops and the four-state reset.

Release run release_f82418b
---------------------------

Run ``release_f82418b`` is ``signoff run signoff/chol.toml --release`` at commit f82418b (the
pending list empty) on the same database and views as run signoff_c90ff85::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chol: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives ``release: true`` and nothing left unrun. Its figures equal those of run
signoff_c90ff85 (setup +31.1 ps, hold +4.5 ps, 186.2 mW).

CI (``.ci/run`` on a clean clone of commit 0fe9078, empty HOME) passed in 19 minutes 55 seconds
(run ci_0fe9078), on a machine that was running two sign-off runs beside it; it runs no
stage after global placement, so these stages are not in it.

make signoff at commit 06a4ca9
------------------------------

``make signoff`` at commit 06a4ca9 on the build folder of these runs, whose stages all
matched the checkout by content, so none ran again: the sign-off run and then every own
check::

    finish: build/chol/final.odb, build/chol/final.def and build/chol/final.gds
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS chol: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS func slow: insertion delay 348.1 ps at u_bank_crossbar.g_bank[10].u_sram.wr_data[43]$_DFF_P_/CLK, at most 350 ps
    PASS shift slow: insertion delay 348.1 ps at u_bank_crossbar.g_bank[10].u_sram.wr_data[43]$_DFF_P_/CLK, at most 350 ps
    PASS 0 of 265 port registers outside 320 to 350 ps at the slow corner, 0 ports without a register
    signoff scripts passed

The make command ended with status 0. This is not the release's ``make signoff`` from a
clean checkout, which rebuilds every stage from an empty build folder and has not been run.
A clean clone of commit e788a0e rebuilt synthesis to global placement with the same bytes
(synthesized netlist and databases up to ``6_global_place.odb``) and the clock tree stage
with the same figures (setup -0.2 ps, hold 7.1 ps at FF, 105,293 cells); its placed
database differs in bytes with the same figures.

CI on a clean clone of commit c5d1554, with nothing else running, passed in 13 minutes
53 seconds (run ci_c5d1554).
