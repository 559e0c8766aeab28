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

The routing of the post-route stage's 2,405 nets had left 16,313 markers after its first
pass (14,502 in run iter_9e4de49) and was in its second pass, after 38 minutes, when this
record was written, and the second repair, the
finish stage, the views, both sign-off runs, revision B's ECO and the own checks had not
run, so no verdict of this build is recorded.
