Clean run clean_2c3579d
=======================

``make signoff`` of commit 2c3579d, the first RTL with the stream input's hold after a
packet's last beat (runs/fault_window.rst) and the shift constraints that leave
``scan_en`` free. It ran in a fresh clone, at a path of the length of the earlier release
runs' checkouts, with an empty build folder
and the environment that CI uses (PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE, HOME empty).
The unit and bench work ran beside it until the clock tree stage, and CI (run ci_4be27d3)
beside its global routing, so those stages took longer than in run iter_9e4de49.

Stages
------

Setup and hold in ps, the hold figure at the worst corner; time and peak memory from
stage_times.txt::

    stage              figures                                            time     memory
    synthesis          95,739 cells, 22,963 um2 with macros (95,682 at      200 s    0.4 GB
                       commit 5114408)
    floorplan          12,024.3 um2 of cells against the settings'          18 s     0.7 GB
                       12,001 um2, so the same outline
    global placement   setup -668.3, hold -13.5, 95,723 cells               891 s    2.8 GB
    placement          setup -0.6, hold -14.9, 98,361 cells                 1,097 s  2.6 GB
    clock tree         0 leaf parents moved, 4,581 hold buffers, leaves     619 s    2.5 GB
                       337.0 to 407.0 ps late on placement estimates
                       before its last pass, setup -0.4, hold +8.7
    global route       0 overflow cells, setup -251.8, hold -33.6 before     3,029 s  3.4 GB
                       repair; 265 port registers on 40 leaves at 289.7
                       to 340.3 ps, 61 port buffers, 1,807 hold buffers;
                       after repair setup -172.7, hold -45.4, 1 cell with
                       an overflow of 1 in the repair's incremental route
    detailed route     40,504 markers after pass 0, 7,527 after pass 1,     6,314 s  21.7 GB
                       6,248 after pass 2, 248 after pass 3, then 20, 1,
                       1 and 0 after pass 7; setup -172.8, hold -45.4 on
                       the stage's own estimates

The early sign-off run on the global placement (``signoff run --early``, run
early_2c3579d) passes lock, placement, exceptions, constrained and sdc with the shift mode's
``scan_en`` free: 78,064 timed end points, 5 exceptions.

On the clock tree database, with the flow's wire estimates, ``scan_en`` meets hold in the
shift mode at +9.0 ps at FF (to ``u_stream_in.column[1]``) and +57.6 ps at SS, and its
setup has over 3.4 ns to spare (a scratch script, not part of the flow).

The worst setup paths after the global-route repair run from the crossbar's return
registers into the lanes' adders (``u_bank_crossbar.return_bank_d[3][0]`` to
``u_scatter.g_lane[3].u_add.a[25]``), the class of review finding C4, which the
post-route stage meets by delaying the lanes' adder leaves. Against run iter_9e4de49 (RTL
of 5114408) this run has more hold buffers (4,581 at the tree against 3,828, and 1,807 at
global route against 747), moved no leaf parent at the tree stage (two there), and reads
-172.7 ps of setup and -45.4 ps of hold after the global-route repair against -113.1 ps and
-29.5 ps.

The post-route stage
--------------------

The stage's first attempt stopped. On the detailed routes (setup -167.0 ps, hold -34.2 ps,
extracted) it swapped three late clock gates to the super-low threshold voltage variant
(bank 14's write gate, latest sink 370.9 ps; the stream input's port gate, 346.3 ps; the
stream output's gate, 357.6 ps), kept the five balancing buffers of the register trunk
(delaybuf_10 to delaybuf_14, 1,698 sinks at up to 364.5 ps, whose registers capture a path
at -64.3 ps), and then, for the first time in a run, took two route-stage port register
steps out::

    clock_adjust: 8 port registers of net7540 latest at 351.2 ps, 328.7 to 328.7 ps after 1 steps taken out
    clock_adjust: 11 port registers of net7542 latest at 353.5 ps, 330.4 to 330.4 ps after 1 steps taken out
    [ERROR EST-0104] inconsistent parasitics state

The removal edits the database directly, and the next buffer insertion of the port rounds
refused the parasitics. Commit d826baf sets them up again before an insertion after such
a removal, and puts a port step back in the database rather than by insert_buffer. Its
first run refreshed after every removal, also of the lane leaves' own last steps, which
cost a read of the extraction each (six leaves in eight minutes), so it was stopped, and
commit 3d2aec6 refreshes only after a step that the stage did not add itself. The stage
then ran from the detailed routes again with clock_adjust.tcl, post_route.tcl and signoff.sh of
commit 3d2aec6 checked out in the clone, every other input of the stage and of the later
stages being that of commit 2c3579d. Its second port round added no buffer after 15 in
the first, and it added 37 lane buffers and 8 read enable buffers.

Stage figures of the second attempt (1,854 s, 9.3 GB)::

    9_post_route_clock: setup WNS -170.2 ps, TNS -3272 ps, hold WNS -34.2 ps, 107724 cells
    9_post_route_pass_1: setup WNS -49.1 ps, TNS -675 ps
    9_post_route_pass_2: setup WNS -38.8 ps, TNS -189 ps
    9_post_route_pass_3: setup WNS -27.0 ps, TNS -53 ps
    9_post_route: arbiter issue paths to the read enable registers, worst setup slack 125.2 ps
    9_post_route_hold_view: setup WNS -14.3 ps, TNS -14 ps, hold WNS -36.9 ps, 107945 cells
    9_post_route: 1016 cells added, 205 resized or moved, 277 swapped in place to another Vt,
      2349 nets changed, 2405 nets to route again, 63 of them because they end on a pin away
      from its access points

Against run iter_9e4de49 (RTL of 5114408), its repair passes end at -27.0 ps of setup
against +8.2 ps, and its hold view reads -36.9 ps against -36.7 ps.

Post-route routing and the second repair
----------------------------------------

The post-route stage's routing of its 2,405 nets ran in a process of its own from the
repaired database (9_post_route_repaired.odb), in one call. The checkout of the clone was
moved from commit 2c3579d to commit da8b22d before it. Between the two, synthesis's inputs
differ only in design.json's list of testbench runs (the faults run gained
``+then=refault``), which flow/synth.tcl does not read, so the synthesis digest was
written again by hand with the new file's checksum and no stage was rerun for it; every
other stage digest was unchanged. The stage figures::

    post-route routing     one call, 0 markers after pass 7 (16,313 after      5,890 s  22.0 GB
                           pass 0, 2,750 after pass 1, 2,326, 69, 6, 2, 2)
    post-route timing      setup +10.1 ps at SS, hold +6.8 ps at SS and        --       --
                           -10.2 ps at FF, 108,680 cells, 14,975 um2, slew 1
    second repair          setup passes +6.1, +19.7, +30.3, +30.3 ps;          --       --
                           101 cells added, 239 nets to route again (31 of
                           them ending away from their access points)

The own checks were run by hand on the post-route database and its extraction
(9_post_route.odb, 9_post_route.spef) while the second repair ran::

    PASS func slow: insertion delay 346.8 ps at u_bank_crossbar.g_bank[6].u_sram.wr_data[4]$_DFF_P_/CLK, at most 350 ps
    PASS shift slow: insertion delay 346.8 ps at u_bank_crossbar.g_bank[6].u_sram.wr_data[4]$_DFF_P_/CLK, at most 350 ps
    check_insertion_delay: func slow, 14266 flops from 267.4 to 346.8 ps, mean 302.4 ps
    check_insertion_delay: func slow, 39 macro clock pins from 216.0 to 330.7 ps
    check_port_registers: 265 port registers behind 264 ports, arrival min 326.2, mean 332.5, max 343.7 ps
    PASS 0 of 265 port registers outside 320 to 350 ps at the slow corner, 0 ports without a register

So on the routed and extracted wires the register trunk's sinks and bank 14's write
registers, which the post-route stage's own view put at 364.5 ps and 370.9 ps before its
changes, are under the cap. The second repair changes no clock net.

The port register check also gives the logic between each port and its registers::

    check_port_registers: s_axis_tdata, ports 128, registers 128, through buffers and inverters only
    check_port_registers: s_axis_tvalid, ports 1, registers 2, through buffers, inverters and a logic depth of 6
    check_port_registers: s_axis_tlast, ports 1, registers 2, through buffers, inverters and a logic depth of 5
    check_port_registers: m_axis_tready, ports 1, registers 4, through buffers, inverters and a logic depth of 3

``s_axis_tvalid`` and ``s_axis_tlast`` reach the ``s_axis_tready`` register through the
hold after a beat with ``tlast``, so the specification's sentence that a port path is the
port register, one cell level and the wire to the pin did not hold for them; it is
corrected in the specification (Port timing) and the integration notes (Ports).

The second repair's routing (9_post_route_fix) took its 239 nets to 0 markers in one call
(5,057 s, 23.1 GB). Its routes read +29.2 ps of setup at SS, +7.8 ps of hold at SS and
+3.7 ps at FF.

First final database and its sign-off runs
------------------------------------------

The finish stage read the second repair's database: 108,781 cells on 14,983 um2, 7,207 of
them hold buffers, every signal net with wires, setup +29.2 ps at SS and hold +3.7 ps at
FF. ``make views`` built revision A's views from it, whose LEF has the pins of the views
before commit 2c3579d and only the lower edge of its obstructions moved (0.181 um to
0.103 um). Revision B was built by ``make eco`` on that database: 24 of the arbiter's 529
end points change, 337 cells added (3 flops), 140 removed, 0 moved, 14,087 fill cells
removed around the new cells, 616 nets routed again to 0 markers, the new logic at +22.8 ps
of setup and +24.8 ps of hold on the routed block, and every end point of the arbiter's
cones matching revision B in the proof.

Both sign-off runs (``signoff run signoff/chol.toml -j 8 --record`` and the same on
signoff/chol_eco.toml, runs signoff_clean_2c3579d and signoff_eco_clean_2c3579d) ended in
SIGNOFF FAIL, with the same two checks failed in each and every other check passing (27
of revision A's, 28 of revision B's, slack 36 of 36 items, the shift mode among them at
every corner)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_diag.slot_requests[5][0]$_SDFFE_PP0P_/SI 0.3306 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_diag.slot_requests[5][0]$_SDFFE_PP0P_/SI 0.3306 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 147.38 ps (at most 60), u_scatter.g_lane[3].u_add.c[3]$_DFF_P_/CLK; 37 of 14266 pins over
            fail slew/shift/TT: 147.38 ps (at most 60), u_scatter.g_lane[3].u_add.c[3]$_DFF_P_/CLK; 37 of 14266 pins over
    figures (A): setup_slack_ns=0.029162 hold_slack_ns=0.003724 power_mw=187.03 cell_area_um2=14983
    figures (B): setup_slack_ns=0.022838 hold_slack_ns=0.004388 power_mw=187.05 cell_area_um2=15006 eco_cells_changed=337

The own checks (``make signoff-scripts`` and ``make signoff-scripts-eco``) passed on both:
insertion delay 344.9 ps at SS in revision A and 346.0 ps in revision B, both at
``u_scatter.g_lane[2].u_add.c[3]``, 0 of 265 port registers outside 320 to 350 ps, SLVT
3.4%, outline and layers, the revision B room, 1,056 model arcs at each corner, the scan
shift and the four-state reset.

The 37 clock pins and the scan input were read on the final database at TT and SS (a
scratch script listing each clock pin over 60 ps with its net, driver and loads). The TT
and SS slews of these pins differ by 0.4 to 2 ps, so the wires set them:

=============================================  =====  =========  =====================================================
Net                                            Pins   TT slew    Cause
=============================================  =====  =========  =====================================================
bank 6 write gate, leaf clknet_3_7             9      141 ps     leaf buffer at (157, 75) um, its registers at
                                                                 (179 to 182, 96 to 99) um
bank 6 write gate, leaf clknet_3_6             10     88-90 ps   leaf buffer at (157, 86) um, registers 25 um east
bank 14 write gate, leaf clknet_3_2            10     66-77 ps   leaf buffer at (143, 156) um, registers 25 to 30 um west
stream-in slot 2, leaf clknet_4_13             7      76-79 ps   leaf buffer at (54, 166) um, registers 15 to 21 um east
lane adders, trunk clknet_2_1                  1      147 ps     ``g_lane[3].u_add.c[3]`` on the trunk net itself,
                                                                 40 um from the trunk's driver, with no leaf buffer
scan input of ``u_diag.slot_requests[5][0]``   1      331 ps SS  driven by the QN of bank 14's ``wr_data[44]``
                                                                 (SDFHx1) over a 41 um branch, 23.8 fF
=============================================  =====  =========  =====================================================

The next clock pin reads 50.6 ps at TT. The slew repair stage of commit 1a23f2c
(flow/slew_fix.tcl) answers these on the second repair's extracted wires; it ran in this
build from the second repair's database.

The slew repair
---------------

Before the stage, every stage digest of the build folder was compared with the content of
the clone's checkout (the flow of commit 1a23f2c): all matched except the finish stage's,
whose input changed, so no earlier stage ran again. The stage's first run (run
slew_1a23f2c, 10 min)::

    9_slew_fix_before: setup WNS 29.2 ps, TNS 0 ps, hold WNS 3.7 ps, 108781 cells, 14983 um2 of cells, slew 1, cap 0
    9_slew_fix: leaf clknet_3_2 (bank 14), 10 pins over 60.0 ps, driver moved from (142.5, 155.9) to (115.0, 150.2) um
    9_slew_fix: leaf clknet_3_6 (bank 6), 10 pins over 60.0 ps, driver moved from (157.0, 86.0) to (181.4, 93.7) um
    9_slew_fix: leaf clknet_3_7 (bank 6), 9 pins over 60.0 ps, driver moved from (157.0, 75.2) to (180.2, 97.4) um
    9_slew_fix: trunk clknet_2_1 (lanes), u_scatter.g_lane[3].u_add.c[3] at 152.5 ps moved onto leaf clknet_leaf_8, 10.2 um away
    9_slew_fix: leaf clknet_4_13 (stream-in slot 2), 7 pins over 60.0 ps, driver moved from (53.8, 165.9) to (71.6, 166.7) um
    9_slew_fix: signal net _024924_, 2 loads over 300.0 ps, moved onto slewbuf_0 beside the driver wr_data[44]
    9_slew_fix_moved: setup WNS -6.1 ps, TNS -9 ps, hold WNS -49.5 ps
    9_slew_fix_setup: setup WNS 10.9 ps, TNS 0 ps, hold WNS -49.5 ps
    9_slew_fix_hold: setup WNS 10.9 ps, TNS 0 ps, hold WNS 5.0 ps, 108981 cells, 14998 um2 of cells, slew 0, cap 0
    9_slew_fix: 0 clock pins over 60.0 ps on estimates after the changes
    9_slew_fix: 200 cells added, 12 resized or moved, 16 swapped in place to another Vt, 358 nets changed, 384 nets to route again

(net names shortened). The shorter leaf wires clock bank 6's write registers 40 to 50 ps
earlier against their macro's clock at FF, which the hold repair answers with 197 hold
buffers, and the lane trunk without its long branch brings lane 3's operand registers
earlier (setup -6.1 ps on estimates before the setup repair).

The stage legalized before its repairs, so the hold buffers stayed off the rows, on top
of bank 6's write registers. Its router call left 3,050 markers after pass 0, 1,814 after
pass 1, then 1,828, 666, 632 and 617, and stopped in its seventh pass::

    [ERROR DRT-1231] Pin u_bank_crossbar.g_bank\[6\].u_sram.wr_data\[15\]$_DFF_P_/QN does not have access point

Commit 5f366a0 legalizes after the repairs, as the second repair stage does, and the
stage ran again from the same database (run slew_5f366a0). Its changes and its figures on
estimates are those of the first run, to the cell (the same 200 cells added and 12 moved),
and its legalization left every cell on the rows; 26 of its 384 nets were routed again
because they ended away from their access points (31 in the first run). Stage figures::

    slew repair            as above; 384 nets to route again                   475 s    4.9 GB
    slew repair routing    one call, 0 markers after pass 7 (2,119 after       4,585 s  22.4 GB
                           pass 0, 982, then 9, 1, 1 and 0)
    extraction and timing  setup +23.5 ps at SS, hold +7.8 ps at SS and       243 s    3.1 GB
                           +2.9 ps at FF, 108,981 cells, 14,998 um2, slew 0
    finish                 0 signal nets without wires, 7,404 hold buffers,
                           setup +23.6 ps at SS, hold +2.9 ps at FF

The same scratch scripts, run on the new final database and its extraction, find no
register clock pin over 60 ps at TT, and ``scan_en`` in the shift mode at +2,250.2 ps of
setup at SS, +77.4 ps of hold at SS and +11.1 ps at FF (to ``u_stream_in.column[1]``). The
clock groups of the post-route stage read, at SS: lane steps (37 cells) 740 sinks at 304.6
to 345.1 ps; read enable steps (8 cells) 328.2 to 339.6 ps; port steps (74 cells) 507
sinks at 326.5 to 343.2 ps; bank 14's write gate 73 sinks at 324.2 to 342.6 ps, the stream
input's port gate 128 sinks at 326.5 to 340.9 ps and the stream output's gate 128 sinks at
328.6 to 336.9 ps. ``make views`` gave a LEF equal to that of the first final database,
line for line below its header.

Sign-off of the slew-repaired revision A
----------------------------------------

``make views`` and then ``signoff run signoff/chol.toml -j 8 --record`` (run
signoff_5f366a0, 2,450 s of checks) on the new final database, with its views copied to
views/chol/ first, ended in SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
            slew/func/TT: 50.576 ps (at most 60), u_array.g_row[1].g_col[0].u_pe.u_fma.stage4_fraction[0]$_DFF_P_/CLK; 0 of 14266 pins over
            setup/func/SS: 0.02355 ns, u_sequencer.bank_mode[1]$_SDFFE_PN1P_/QN to u_bank_crossbar.g_bank[6].u_sram.wr_data[1]$_DFF_P_/D
            hold/func/FF: 0.002886 ns, u_scatter.addend_d[2][26]$_DFF_P_/QN to u_scatter.g_lane[2].u_add.c[26]$_DFF_P_/D
            drop/VDD: 2.9003 % (at most 3), 20.3 mV; drop/VSS: 1.8634 %, 13 mV
    figures: bench_supernode_cycles=19654 synth_cells=95716 cell_area_um2=14998 power_mw=187.04 setup_slack_ns=0.02355 hold_slack_ns=0.002886 supernode_cycles_x_pes=39308
    SIGNOFF PASS chol: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff-scripts`` beside it passed every own check: insertion delay 345.1 ps at SS
at ``u_scatter.g_lane[2].u_add.c[3]`` in both modes (flops 270.9 to 345.1 ps, mean 302.4
ps), 0 of 265 port registers outside 320 to 350 ps (326.5 to 343.2 ps), SLVT 3,740 of
108,981 cells (3.4%), outline and layers, the revision B room (43.0% against a mean of
45.6%), 1,056 model arcs within 1 ps or 1% at SS, TT and FF, the scan shift and the
four-state reset.

Revision B's ECO on the repaired database was started after the finish stage and had not
ended when this record was written, so revision B's figures and sign-off run are still
those of the ECO on the database before the slew repair. CI on a clean checkout of
commit dff03d2 passed in 37 min 23 s beside the slew repair's router (run ci_dff03d2).
