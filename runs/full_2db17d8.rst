Fifth full pass: the leaf buffer back at the macros
===================================================

Run ``full_2db17d8`` takes the RTL of commit 5114408 through the scripts of commit
2db17d8, at 8 threads and with detailed routing at the 12 threads that the stage pins. Synthesis to placement ran with the scripts of commit
97fd0b3, whose inputs to those stages are the same. Against run full_0ffd6c0 it has the
leaf buffer (BUFx16f) at the macro clock pins again, the index maps 2.16 um above the
update buffers, the arbiter's cells padded by 4 sites, the port-register window judged on
the global routes less 35 ps, and a post-route stage that extracts in a session of its
own and repairs by adding and resizing cells only.

=============================  ========  =======  =========  ========  ==========
Stage                          WNS (ps)  TNS      Hold (ps)  Cells     Worst bin
=============================  ========  =======  =========  ========  ==========
placement                      +1.8      0        -15.4      98,364    59.5% (0)
clock tree                     -0.2      -0       +7.1       105,293   73.4% (2)
global route, before repair    -236.2    -35,577  -20.5      105,293   --
global route, after repair     -137.1    -4,767   -27.0      106,704   73.4% (3)
=============================  ========  =======  =========  ========  ==========

The tree has 155 skew buffers and 4,541 hold buffers after it, against 523 and 5,328 in
run full_0ffd6c0. Its latest leaf is at 419.0 ps at SS on placement estimates, where run
full_0ffd6c0 had 372.9 ps and met 350 ps on extracted wires at 332.4 ps. Global routing
had no overflow. The route stage buffered the port registers with 70 BUFx8, judging them
at 282.6 to 360.7 ps on the global routes less 35 ps, and its repair added 894 hold
buffers.

Detailed routing
----------------

====  ==============  ==============
Pass  full_0ffd6c0    full_2db17d8
====  ==============  ==============
0     42,629          40,559
1     8,059           7,525
2     6,894           6,098
3     256             250
4     11              10
5     2               1
6     2               1
7     1, to pass 48   0
====  ==============  ==============

The router converged to zero markers in eight passes and 45 minutes. With the index maps
standing 2.16 um above the update buffers, the marker that run full_0ffd6c0 kept at map
0's lowest pin did not appear. On the global-route estimates of the routed block, setup
is -137.1 ps at SS and hold -27.9 ps at FF.

CI
--

Run ``ci_492e4ad``: ``.ci/run`` on a clean clone of commit 492e4ad with an empty HOME
passed in 17 minutes 28 seconds, run ``ci_fb90c17`` on commit fb90c17 in 14 minutes
30 seconds, and run ``ci_9fc352d`` on commit 9fc352d in 12 minutes 36 seconds.

Post-route stage
----------------

The stage extracted the detailed routes in a session of its own and read them back: setup
was -121.6 ps at SS (TNS -2,137 ps) and hold -23.2 ps at FF, so extraction read 15.5 ps
better than the global routes. The port registers' leaves took 4 more BUFx8. The repair
added 267 cells (158 buffers for slew and load, 104 hold buffers) and resized 76, and 687
nets were marked for routing again. The first incremental route stopped at 20% of its
first pass with 0 markers, on a pin that the repair had not touched::

    [ERROR DRT-1231] Pin u_diag.g_strip\[13\].strip_register\[6\]$_DFF_P_/SE does not have access point

Commit 10227f2 gives the stage the ECO stage's answer: destroy the wires of that pin's
cell and route again. Run again from the detailed routes, the stage met DRT-1231 again
in its second attempt, on another untouched scan enable pin::

    [ERROR DRT-1231] Pin u_array.g_port\[0\].spare_entry\[5\]$_DFFE_PP_/SE does not have access point

Its third attempt had not ended when the final database was needed, and was later
killed by the kernel for memory (24.6 GB resident) while the sign-off run ran beside it. The final
database was made by the finish stage from the detailed routes directly, in a build folder
of its own, as run full_0ffd6c0's was.

Final database
--------------

============================  ============================  ============================
Figure                        full_0ffd6c0                  full_2db17d8
============================  ============================  ============================
setup at SS, extracted        -219.6 ps, TNS -16.1 ns       -121.6 ps, TNS -2,137 ps
hold, extracted               -23.4 ps at FF                -23.2 ps at FF, -18.8 at SS
hold buffers in the block     6,572                         5,414
cells (without fill)          108,006                       106,704
insertion delay, SS           332.4 ps (PASS)               352.7 ps (FAIL, at most 350)
port registers, SS            283.6 to 328.2 ps, 262 of     313.8 to 342.7 ps, 24 of 265
                              265 outside                   outside
revision B room               47.5% against 45.3% (FAIL)    44.4% against 44.9% (PASS)
SLVT share                    3.0%                          2.9%
outline and layers            PASS                          PASS
scan shift, reset             PASS, PASS                    PASS, PASS
============================  ============================  ============================

The own checks were run on each final database (``scripts/check_*.tcl``,
``scripts/scan_shift_sim``, ``tests/xcheck``). The latest flop, at bank 10's write data,
is 352.7 ps at SS: the tree's latest leaf was 419.0 ps on placement estimates, and the
extracted tree is about 45 ps faster than that estimate. The 24 port registers below the
window are at 313.8 ps and up; the route stage's window judged less 35 ps brought the
rest in. The arbiter's padding of 4 sites brought its region below the mean density.

Views
-----

runs/chol_final.png is this final database drawn by ``make image-final``, reduced to 700
pixels and 64 colours.

``make views`` built the LEF, the Liberty models at SS, TT and FF, the netlist, the SPEF
files and the SDC files from this final database in about 80 seconds, and the built LEF
and Liberty models are committed under views/chol/. ``scripts/check_views.tcl`` fails at
each corner on the clock-to-output arcs of ``m_axis_tdata`` bits, as in run
full_cf5392d: 33 of 1,056 arcs at SS, with the model up to 6.8 ps slower than the block's
own timing, 19 at TT (up to 4.5 ps) and 5 at FF (up to 3.3 ps).

The check was wrong first: it set its port loads after timing, which dropped the port
nets' extracted networks, and the model writer then proved fast at 40 fF, because it lumps
the parent's load behind the output driver and leaves out the port wire's resistance.
Commit dabaa94 reads the parasitics again after each load in the check, and times each
output again at every load of its clock-to-output table in the views stage. Run
``views_88320e4`` built the views again from this final database with that generator, and
``scripts/check_views.tcl`` passes at each corner: 0 of 1,056 arcs beyond 1 ps or 1%, the
worst +1.75 ps at SS, +1.78 ps at TT and +1.74 ps at FF, all at ``m_axis_tdata[9]``. The
check failed on the earlier models (11, 38 and 92 arcs) and on a model with two arcs
altered on purpose. The Liberty models under views/chol/ are those of run views_88320e4,
and ``signoff run signoff/chol.toml --only rebuilt`` passes on them (run rebuilt_2db17d8).
The LEF, GDS, netlist and SPEF are unchanged.

The checksums of the views that are built and not committed, from
build/chol/views/chol.sha256::

    3b10b872b6c28d5534f2a18c1edfedc2699c02839b429511190f0620dff78276  chol.gds
    ba670cbab09ca49e47d2f0ae2023b4d086f89be74f3c8c88f881fa37e6687b94  chol.v
    12e01e29badde109abfe8200d1aad9294669af2b40330194ccf3ec078a101f5c  chol_SS.spef
    12e01e29badde109abfe8200d1aad9294669af2b40330194ccf3ec078a101f5c  chol_TT.spef
    12e01e29badde109abfe8200d1aad9294669af2b40330194ccf3ec078a101f5c  chol_FF.spef

Sign-off run
------------

Run ``signoff_2db17d8`` is ``signoff run signoff/chol.toml -j 8 --record`` on that final
database, in a checkout of commit 10227f2 with the views just built in views/chol/. Its
pending list was still that of commit 0ffd6c0, so routing, drc, lvs and clocks failed only
because rows named them that no longer apply; they were removed after the run.

::

    FAIL  routing      6 of 7 items passed, 1434 s
            fail pending/*: nothing fails under the pending row chol:routing: remove the row
    FAIL  clocks       10 of 11 items passed, 1009 s
            fail pending/*: nothing fails under the pending row chol:clocks: remove the row
    OPEN  ir           1 of 2 items passed, 1092 s
            fail drop/VDD: 3.0829 % (at most 3), 21.6 mV at clkbuf_macro_4 (156.978, 171.99)
    OPEN  slack        29 of 36 items passed, 593 s
            fail setup/func/SS: -0.12162 ns (at least 0), u_bank_crossbar.return_bank_d[2][2]$_DFF_P_/QN
            to u_scatter.g_lane[2].u_add.a[20]$_DFF_P_/D; 69 of 31687 endpoints miss, by 2.137 ns in all
            fail hold/func/FF: -0.011627 ns (at least 0), s_axis_tdata[107] to
            u_stream_in.port_data[107]$_DFF_P_/D; 27 of 31686 endpoints miss, by 0.07619 ns in all
    FAIL  rtl          5 of 6 items passed, 1324 s
    SIGNOFF FAIL chol (not signed off): 21 passed; failed: rtl, routing, drc, lvs, clocks; open:
    ir, slack, electrical

======================  ==============================  ==============================
Check                   signoff_0ffd6c0                 signoff_2db17d8
======================  ==============================  ==============================
routing                 1 marker                        0
drc, lvs                clean                           clean
clocks, slew at TT      132.7 ps at 13 pins             36.6 ps at most
setup at SS             -219.6 ps, 338 endpoints        -121.6 ps, 69 endpoints
hold                    -23.4 ps at FF                  -11.6 ps at FF, -8.4 ps at TT,
                                                        -3.9 ps at SS
electrical              315 slew misses                 142 slew, 2 capacitance misses
ir                      2.85%                           3.08% on VDD
power                   187.2 mW                        186.0 mW
rebuilt                 no views                        pass
rtl                     3,085 registers                 3,085 registers
======================  ==============================  ==============================

The static drop is back over 3% at the same place as in run partial_e888711, the top edge
above the upper bank row at a macro clock buffer, now that those buffers are BUFx16f again.
The hold misses lie on the s_axis_tdata inputs, whose port registers the route stage
clocked later. The rtl failure is the same as in run signoff_0ffd6c0.
