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
