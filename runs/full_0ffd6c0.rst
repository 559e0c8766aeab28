Fourth full pass: the clock rule of default width
==================================================

Run ``full_0ffd6c0`` took the 2 x 1 netlist of commit 5114408 through the floorplan of
commit 8891fe1 (index maps as a facing pair) with the scripts of commit 0ffd6c0, at
8 threads and with detailed routing at the 12 threads that the stage pins. It changed
three things against run full_e888711: the clock trunks' non-default rule keeps the
default width and doubles only the spacing, each macro's clock buffer is a BUFx4 in
place of a copy of the leaf buffer, and the post-route repair starts from placement
estimates. Its post-route stage was stopped (below), and the final database was made by
the finish stage from the detailed routes directly.

Detailed routing
----------------

The router converged. With the double-width rule, run full_e888711 still had 2,377
markers after eight passes, 98% of them on the trunk nets; with the default width the
same router reached one marker in eight passes and kept it to the end.

====  ===================  ===================
Pass  full_e888711         full_0ffd6c0
====  ===================  ===================
0     53,269               42,629
1     13,829               8,059
2     12,583               6,894
3     4,473                256
4     3,356                11
5     2,887                2
6     2,583                2
7     2,377                1, and to pass 48
====  ===================  ===================

The stage took 54 minutes. The marker left is a Metal Spacing on M4 between map 0's
``rd_data[0]`` pin and update buffer 0::

    violation type: Metal Spacing
        srcs: net:u_scatter.g_map\[0\].u_sram.rd_data\[0\] inst:u_update_buffers.g_buffer\[0\].u_sram.u_macro
        bbox = (10.4960, 86.1600) - (10.5470, 86.2080) on Layer M4

The map stood directly on the update buffer, and its lowest pin lay against the
buffer's M4 obstruction, which no route can clear. Commit d883844 stands the maps
2.16 um higher.

The macro clock buffers
-----------------------

A panel bank's two clock pins take 25 fF each, so a BUFx4 in front of them was slow. On
the placement estimates after the tree, the macros were clocked 20 to 90 ps later at SS
than with the leaf buffer (BUFx16f), the hold repair after the tree put 889 buffers in
front of macro inputs against 159 and 5,328 in all against 3,248, and setup on the global
routes after repair was -206.6 ps against -123.4 ps. Commit b794ed1 takes the leaf buffer
again.

=============================  ========  =======  =========  ========  ==========
Stage                          WNS (ps)  TNS      Hold (ps)  Cells     Worst bin
=============================  ========  =======  =========  ========  ==========
placement                      +2.7      0        -15.0      98,332    --
clock tree                     -0.0      0        +5.8       106,341   70.6% (1)
global route, before repair    -221.7    -49,208  -44.4      106,341   --
global route, after repair     -206.6    -21,242  -35.1      108,006   72.0% (2)
detailed routes, extracted     -219.6    -16,121  -23.4      108,006   --
=============================  ========  =======  =========  ========  ==========

Global routing had no overflow before or after its repair, which added 1,255 hold
buffers.

The clock on extracted wires
----------------------------

The default width did not close the gap between the tree's estimates and extraction.
``scripts/check_insertion_delay.tcl`` and ``scripts/check_port_registers.tcl`` on the
detailed routes and their extraction gave these figures at SS.

===========================  =====================  =====================
Figure                       Estimate               Extracted
===========================  =====================  =====================
flops, latest                372.9 ps late, about   332.4 ps (PASS, at most
                             355 ps midway          350 ps)
flops, mean                  about 345 ps           296.6 ps
port registers               324.1 to 347.4 ps on   283.6 to 328.2 ps, 262 of
                             the global routes      265 outside 320 to 350 ps
===========================  =====================  =====================

The global routes read the port registers about 35 ps late. Commit a36b032 therefore
buffers each port leaf into the window again in the post-route stage, on the extracted
wires. Run on this run's routes, that step put 59 buffers on 39 leaves and the port
registers at 327.1 to 348.7 ps, with the new leaf nets on placement estimates.

The post-route stage
--------------------

The repair started from -219.6 ps and no longer stopped at RSZ-0074. It added 337 cells,
and with every cell free to legalize, 1,046 routed cells were resized or moved and 2,821
nets were marked for routing again. The incremental detailed route then counted
1,846,157 markers half way through its first pass, and the run was stopped there.
Three more trials of the stage on the same routes, each stopped in the router's first
pass, found the cause.

=====================================================  ===========  =================
Trial                                                  Cells added  Markers, pass 0
=====================================================  ===========  =================
every cell free to legalize                            337          1,846,157 at 50%
unchanged cells locked, port buffers (commit 9e8f7b7)  669          1,917,242 at 30%
and no pin swaps, buffer removal or cloning (77b7d25)  672          1,917,541 at 30%
and the extraction read from a file                    672          4,100 at 30%
=====================================================  ===========  =================

With the routes extracted in the stage's own session, the router's first pass met about
1.9 million markers whatever the repair did; with the same extraction written by another
session and read back, it met 4,100, as the ECO stage's route did. Commit 285561c
extracts in a session of its own (flow/extract.tcl). The locking of unchanged cells and
the narrower repair stay, since each keeps routed cells and their nets as they were.

Sign-off run
------------

Run ``signoff_0ffd6c0`` is ``signoff run signoff/chol.toml -j 6 --record`` on that final
database, in a checkout of commit 0ffd6c0. It ended in SIGNOFF FAIL: 20 checks pass,
rtl, ir, drc, lvs and rebuilt fail, and routing, slack, clocks and electrical are open.
Three of the failures are good news: ir, drc and lvs fail only because the pending list
still names them, and nothing fails under those rows. runs/signoff.csv holds the run's
figures.

::

    FAIL  rtl          5 of 6 items passed, 1435 s
    FAIL  drc          3 of 4 items passed, 1587 s
            fail pending/*: nothing fails under the pending row chol:drc: remove the row
    FAIL  lvs          7 of 8 items passed, 626 s
            fail pending/*: nothing fails under the pending row chol:lvs: remove the row
    FAIL  ir           2 of 3 items passed, 1086 s
            fail pending/*: nothing fails under the pending row chol:ir: remove the row
    OPEN  routing      5 of 6 items passed, 1798 s
            fail rules/Metal_Spacing/M4: 1 ... u_update_buffers.g_buffer[0].u_sram.u_macro and
            u_scatter.g_map[0].u_sram.rd_data[0] at 10.521 86.184 um
    SIGNOFF FAIL chol (not signed off): 20 passed; failed: rtl, ir, drc, lvs, rebuilt; open:
    routing, slack, clocks, electrical

======================  ==============================  ==================================
Check                   Run full_cf5392d (2 x 2)        This run (2 x 1)
======================  ==============================  ==================================
routing                 28,222 markers in 41 rules      1 (the map pin above)
drc                     23 of 26 judged rules fail      0 markers in the 98 windows drawn
lvs                     889 shorts                      clean
ir                      5.82% VDD, 7.45% VSS            2.85% (19.95 mV), within 3%
slack, setup at SS      -91.0 ps                        -219.6 ps, 338 endpoints, TNS
                                                        -16.1 ns
slack, hold             -14.9 ps at FF                  -23.4 ps at FF (43 endpoints),
                                                        -0.2 ps at TT (1)
clocks, slew at TT      77.0 ps                         132.7 ps at 13 of 14,266 pins
electrical              328 slew, 7 capacitance         315 slew misses at SS, worst 577 ps
power                   195.0 mW                        187.2 mW
rtl                     pass                            3,085 of 14,084 registers fail
======================  ==============================  ==================================

The setup miss is the macro clock buffers' (the section above): the worst path runs from
``u_sequencer.abort`` to ``u_diag.row_urgent[14]``. The clock slew miss lies at the
diagonal unit's inverse registers, and the worst slew misses at the write data registers
of bank 7.

The rtl check compares the final netlist with the RTL register by register, and found
the next state of 3,085 of 14,084 registers different. Its points.txt lists 1,283
registers that differ, 1,802 that it could not match, 14 undecided and 572 found on one
side only, among the arbiter's, the scatter's, the crossbar's and the array's. The gate-level simulation of the same netlist passes the
bench (gatesim, 24 of 24) and equiv proves it equal to the synthesized netlist, so the
difference lies between the synthesized netlist and the RTL as the check reads it. The
check has not run on a 2 x 1 layout before, and its cause was not found.

Not run
-------

The post-route repair, the views and the own checks other than insertion delay and port
registers were not run on this pass, and the rebuilt check failed because no views were
built.
