Clean run clean_8073170
=======================

``make signoff`` of commit 8073170 from an empty build folder, in a fresh clone at the path
of run clean_2c3579d's clone, with the environment that CI uses (PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE, HOME empty) and nothing else running beside it but CI (run ci_edca977) during
its first stages. The build folder of run clean_2c3579d, which held revision A's signed-off
final database (run signoff_5f366a0), was no longer on the machine, so revision A had to be
built again before revision B could be made on it by ``make eco``.

Commit 8073170 holds the flow of commit 5f366a0 (the stages of run clean_2c3579d and its slew
repair); between the two only the README and run records differ. Run clean_2c3579d's
revision A came from stages run at commits 2c3579d, 3d2aec6 (the post-route stage's second
attempt), da8b22d and 5f366a0 (runs/clean_2c3579d.rst); this run makes it with one flow.

Stages
------

Setup and hold in ps, the hold figure at the worst corner; time and peak memory from
stage_times.txt. Each figure equals run clean_2c3579d's at the same stage (the post-route
stage against its second attempt)::

    stage              figures                                            time     memory
    synthesis          95,739 cells, 22,963 um2 with macros                 114 s    0.4 GB
    floorplan to scan  12,024.3 um2 of cells against the settings'          47 s     0.7 GB
                       12,001 um2; 14,264 flops swapped to scan flops
    global placement   setup -668.3, hold -13.5, 95,723 cells; 8 chains     520 s    2.8 GB
                       of 1,783 flops
    placement          setup -0.6, hold -14.9, 98,361 cells                 663 s    2.6 GB
    clock tree         setup -0.4, hold +8.7, 105,370 cells                 351 s    2.5 GB
    global route       0 overflow cells; setup -251.8, hold -33.6 before    2,072 s  3.4 GB
                       repair; 265 port registers on 40 leaves at 289.7
                       to 340.3 ps, 61 port buffers, 1,807 hold buffers;
                       after repair setup -172.7, hold -45.4
    detailed route     40,504 markers after pass 0, 7,527, 6,248, 248,      3,435 s  22.2 GB
                       20, 1, 1 and 0 after pass 7; setup -172.8, hold
                       -45.4 on the stage's own estimates
    post-route         3 clock gates to SLVT, 5 balancing buffers kept,     1,353 s  9.3 GB
                       37 lane buffers, 2 port steps taken out, 15 port
                       buffers, 8 read enable buffers; passes -49.1,
                       -38.8, -27.0; hold view -14.3 and -36.9; 1,016
                       cells added, 2,405 nets to route again
    post-route         one call, 16,313 markers after pass 0, 2,750,        2,110 s  21.9 GB
    routing            2,326, 69, 6, 2, 2 and 0 after pass 7
    extraction and     setup +10.1 at SS, hold +6.8 at SS and -10.2 at      146 s    3.1 GB
    timing             FF, 108,680 cells, 14,975 um2
    second repair      passes +6.1, +19.7, +30.3, +30.3; 101 cells added,   600 s    9.4 GB
                       239 nets to route again (31 of them ending away
                       from their access points)
    second repair      one call, 1,958 markers after pass 0, 1,287,         1,825 s  21.9 GB
    routing            1,282, 7 and 0 after pass 4
    extraction and     setup +29.2 at SS, hold +3.7 at FF                   159 s    3.1 GB
    timing
    slew repair        the same 4 leaf drivers moved, 1 trunk register      271 s    4.9 GB
                       moved onto a leaf and 1 scan branch buffered as in
                       run slew_5f366a0; 200 cells added, 384 nets to
                       route again
    slew repair        one call, 2,119 markers after pass 0, 1,003, 982,    1,874 s  22.3 GB
    routing            9, 1, 1 and 0 after pass 6
    extraction and     setup +23.5 at SS, hold +7.8 at SS and +2.9 at FF,   157 s    3.1 GB
    timing             108,981 cells, 14,998 um2
    finish             0 signal nets without wires, 7,404 hold buffers,     502 s    6.4 GB
                       setup +23.6 at SS, hold +2.9 at FF

Timing against run clean_2c3579d
--------------------------------

The stage times are those of a machine with nothing else running: global placement 520 s
against 891 s, placement 663 s against 1,097 s, global routing 2,072 s against 3,029 s and
detailed routing 3,435 s against 6,314 s, where run clean_2c3579d had the unit and bench
work and CI beside it. The router's marker counts after each pass are the same (40,504,
7,527, 6,248, 248, 20, 1, 1 and 0).

From the empty folder to revision A's final database took 4 h 30 min (14:35 to 19:04 by the
make log). The make command was then stopped during revision A's timing views, so that
revision B's ECO could start at once beside revision A's sign-off run rather than after
it; the steps that flow/signoff.sh would have run next were run one by one in the same
build folder, with the clone's checkout moved to commit 899f649, which adds the clock slew
own check (scripts/check_clock_slew.tcl) and changes no stage's input: every stage digest
stayed as it was, and no stage ran again.

Revision A's views
------------------

``make -j 4 views`` on the rebuilt final database. The netlist (chol.v), the LEF and the
three Liberty views are byte-identical to the committed ones and to run clean_2c3579d's
(netlist sha256 9c3e8013...da31). The GDS and the parasitics file differ from run
clean_2c3579d's checksums, because each carries the time it was written: the GDS library
and structure dates (2026-12-29 19:00:52 here) and the SPEF's ``*DATE`` line. No byte
comparison of those two files with run clean_2c3579d's is possible, since that build
folder is gone; they are judged by the sign-off run below.

Revision A's own checks
-----------------------

``make signoff-scripts`` at commit 899f649 on the rebuilt final database passed every own
check: insertion delay 345.1 ps at SS at ``u_scatter.g_lane[2].u_add.c[3]`` in both modes
(flops 270.9 to 345.1 ps, mean 302.4 ps), 0 of 265 port registers outside 320 to 350 ps
(326.5 to 343.2 ps, mean 332.6 ps), SLVT 3,740 of 108,981 cells (3.4%), outline and
layers, the revision B room (43.0% against a mean of 45.6%), 1,056 model arcs within 1 ps
or 1% at SS, TT and FF, the scan shift and the four-state reset, the figures of run
clean_2c3579d's own checks. The new clock slew check, in each mode at each corner::

    corner  clock pins (flops and macros)  other pins of the tree           other pins over 60 ps
    SS      55.5 ps                        293.2 ps at clkbuf_macro_19/A    302 of 5,356
    TT      50.6 ps                        291.5 ps at clkbuf_macro_19/A    224 of 5,356
    FF      50.3 ps                        294.6 ps at clkbuf_macro_19/A    223 of 5,356

The worst clock pin is ``u_array.g_row[1].g_col[0].u_pe.u_fma.stage4_fraction[0]`` at each
corner, and both modes read the same. The walk from ``clk`` covers 2,034 nets and 19,661
pins and reaches all 14,305 flop and macro clock pins. Run on the post-route database
(9_post_route.odb and its extraction), whose clock wires are those before the slew repair,
the check fails as it should: 37 clock pins over 60 ps at TT (147.1 ps at
``u_scatter.g_lane[3].u_add.c[3]``, bank 6's write registers at up to 142.2 ps), the count
that the sign-off command gave on that layout in run clean_2c3579d, and 37 at SS (148.7 ps)
and FF (152.2 ps) in the shift mode.

Sign-off of the rebuilt revision A
----------------------------------

``signoff run signoff/chol.toml -j 4 --record`` at commit 899f649 on the rebuilt final
database (run signoff_899f649, 3,232 s of checks, beside revision B's ECO) ended in
SIGNOFF PASS with 28 checks passed and frozen, antenna, levels, faults and record not
applicable. The clone had no copy of the locked limits beside it when the run started, so
its lock check was not applicable; ``signoff run signoff/chol.toml --only lock`` run just
after in the same checkout, with the locked limits beside it, passed (2 of 2 items). Its
figures equal run signoff_5f366a0's to the last digit, so runs/signoff.csv did not
change::

    figures: bench_supernode_cycles=19654 synth_cells=95716 cell_area_um2=14998 wire_length_um=1.0272e+06
      power_mw=187.04 setup_slack_ns=0.02355 hold_slack_ns=0.002886 timed_endpoints=78064 supernode_cycles_x_pes=39308
    SIGNOFF PASS chol: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

So revision B's ECO below starts from the layout that run signoff_5f366a0 judged: the same
netlist, LEF and Liberty byte for byte, the same stage figures, and the same sign-off
figures.

Revision B
----------

``make eco`` at commit 899f649 on the rebuilt final database, beside revision A's views,
own checks and sign-off run::

    step               figures                                            time     memory
    patch and          21 RTL files patched; 3 revision B pointer flops;    --       --
    synthesis          95,801 cells
    ECO                24 of the arbiter's 529 end points change; 337       1,418 s  5.5 GB
                       cells added (3 flops, on clock leaf
                       clknet_leaf_2_clk_regs, now 23 sinks, and stitched
                       into the arbiter's scan chain), 140 removed, 0
                       moved, 14,087 fill cells removed around the new
                       cells, no new cell on a clock net; new logic +15.2
                       ps setup and +24.5 ps hold after placement, 0 hold
                       buffers needed; all 529 end points equal to
                       revision B on 4,096 patterns; 612 nets to route
                       again (23 of them ending away from their access
                       points)
    ECO routing        one call, 2,601 markers after pass 0, 1,059, 1,025,  2,208 s  22.6 GB
                       10 and 0 after pass 4
    extraction and     new logic +26.4 ps setup and +25.0 ps hold on the    205 s    3.7 GB
    timing             routed block; setup +22.6 at SS, hold +7.8 at SS
                       and +2.9 at FF
    proof              every end point of the arbiter's cones matches       --       --
                       revision B
    finish             0 signal nets without wires, setup +22.6 at SS,      575 s    6.3 GB
                       hold +2.9 at FF
    views              ``make -j 4 views-eco``, three corners side by       516 s    2.1 GB
                       side

The ECO's figures (cells added, removed and moved, the new flops' leaf, the fill removed)
are those of the ECO on revision A's database before the slew repair in run clean_2c3579d.

Revision B's views are the three Liberty models and LEF of ``make -j 4 views-eco``, copied
to views/chol_eco/ before its sign-off run. The LEF is byte-identical to the committed one
of the ECO on the database before the slew repair; the Liberty models changed.

``signoff run signoff/chol_eco.toml -j 12 --record`` at commit 899f649 (run
signoff_eco_899f649, 2,103 s and 15.4 GB, beside revision B's own checks), with the
locked limits beside the clone, ended in SIGNOFF PASS::

    PASS  clocks       10 of 10 items passed
            slew/func/TT: 50.575 ps (at most 60), u_array.g_row[1].g_col[0].u_pe.u_fma.stage4_fraction[0]$_DFF_P_/CLK; 0 of 14269 pins over
            setup/func/SS: 0.022647 ns, u_sequencer.bank_mode[1]$_SDFFE_PN1P_/QN to u_bank_crossbar.g_bank[6].u_sram.wr_data[1]$_DFF_P_/D
            hold/func/FF: 0.002874 ns, u_scatter.addend_d[2][26]$_DFF_P_/QN to u_scatter.g_lane[2].u_add.c[26]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst clkbuf_macro_19/A 0.2932 ns (at most 0.32)
    PASS  ir           drop/VDD 2.8993 % (20.3 mV), drop/VSS 1.8621 % (13 mV)
    figures: bench_supernode_cycles=19632 synth_cells=95778 cell_area_um2=15020 wire_length_um=1.0292e+06
      power_mw=187.04 setup_slack_ns=0.022647 hold_slack_ns=0.002874 supernode_cycles_x_pes=39264 eco_cells_changed=337
    SIGNOFF PASS chol_eco: 30 passed; not applicable: antenna, levels, faults, record

(item lines taken from the run's report.json). The two misses of run
signoff_eco_clean_2c3579d, which came from revision A's layout before the slew repair, are
gone, and the ECO brought no slew or timing miss back.

``make signoff-scripts-eco`` beside it passed every own check: insertion delay 345.7 ps at
SS at ``u_scatter.g_lane[2].u_add.c[3]`` in both modes (14,269 flops from 270.9 ps, mean
302.7 ps), the clock slew at every pin of the tree with revision A's figures in both modes
at SS, TT and FF (clock pins 55.5, 50.6 and 50.3 ps, the tree's other pins up to 294.6 ps),
0 of 265 port registers outside 320 to 350 ps (328.0 to 343.1 ps, mean 333.2 ps), SLVT
3,740 of 109,178 cells (3.4%), outline and layers, 1,056 model arcs within 1 ps or 1% at
SS, TT and FF, the scan shift through all eight chains (chain 6 of 1,786 flops) and the
four-state reset on revision B's RTL.

CI on a clean checkout of commit d79f499 passed in 22 min 42 s beside the ECO's router and
revision B's sign-off run (run ci_d79f499).

What this run leaves open: it was not one ``make signoff`` to its end. The make command
built revision A and was stopped; revision A's sign-off run and own checks, the ECO,
revision B's views, sign-off run and own checks were each run by hand on its build folder,
at a commit whose changes touch no stage input. The ``--release`` runs were not made.
