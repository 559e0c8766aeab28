Post-route repair on the routes of run full_2db17d8
===================================================

The post-route stage times the routed block on its extracted wires, repairs slew, load,
setup and hold by adding and resizing cells, legalizes the new and resized cells with the
rest locked, routes what changed and extracts again. Every run below starts from the
detailed routes of run full_2db17d8 (``9_route.odb``), whose extracted timing was -121.6 ps
setup at SS (TNS -2,137 ps), -23.2 ps hold at FF, 142 slew and 2 capacitance misses.

The repair
----------

The repair is the same in each run, since its inputs are. It added 158 buffers for slew and
load, resized 67 cells for setup (22 upsized, 45 swapped to a faster Vt) and added 104 hold
buffers, which took setup to +10.1 ps and hold to +5.0 ps on the extracted wires before
routing::

       0* |  ... |    +0.0% | -121.622 |  -828.2 | -1457.6 |  68 | u_scatter.g_lane\[2\].u_add.a\[20\]$_DFF_P_/D
    final |  ... |    +0.0% |   10.061 |     0.0 |     0.0 |   0 | u_scatter.g_lane\[2\].u_add.a\[8\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 104 hold buffers.

The router stopping at scan enable pins
---------------------------------------

The incremental route of the changed nets stopped in every attempt on DRT-1231, each time at
the SE pin of a scan flop that had neither moved nor changed its nets::

    [ERROR DRT-1231] Pin u_diag.g_strip\[13\].strip_register\[6\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_array.g_port\[0\].spare_entry\[5\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_scatter.head_row\[11\]$_DFF_P_/SE does not have access point

=========  ===============================================  =========================================
Commit     Change                                           Result
=========  ===============================================  =========================================
10227f2    route the failing pin's cell again, 3 attempts   strip_register[6], then spare_entry[5],
                                                            then killed for memory
a366460    pad new and resized cells by one site            not run: the padding named odb objects,
                                                            which ``set_placement_padding`` refuses
297f8f3    padding through ``get_cells``                    strip_register[6], spare_entry[5] in
                                                            pass 2, head_row[11] in pass 2
53ed204    ``pin_access`` before routing                    strip_register[6] in pass 0
b053faa    route the whole block again (run post_b053faa)   0 markers, timing worse, see below
bfe8aed    route every scan enable net again with the       see below (run post_bfe8aed)
           changed nets
=========  ===============================================  =========================================

The padding did not help, because nothing new stood beside those flops: in the repaired
database their neighbours are the cells of the detailed routes. Pin access found a point for
every pin (``#stdCellPinNoAp = 0``), as in the first route. The router raises DRT-1231 when a
net in a routing window has a pin none of whose access points lies in the window. In an
incremental route an untouched net keeps its old wire, which meets the pin where the first
route's access point was, so a window can take in the net at that wire while this route's
access points lie outside it. All three pins are SE pins of SDFHx1 flops in MX orientation,
on scan enable nets that the route stage had buffered. That the old wire's end is what puts
the net in the window is inferred from the router's source and the pattern of the failures;
it was not traced in the router.

Run post_b053faa: the whole block routed again
----------------------------------------------

With every signal wire taken up and the block routed again from global routing at the first
route's settings, detailed routing converged to 0 markers in eight passes. The new routes
were longer (1,121,069 extracted wires against 1,099,721), and the repair no longer held::

    9_post_route: setup WNS -174.7 ps, TNS -6084 ps, hold WNS -22.1 ps, 106971 cells, 14809 um2 of cells, slew 199, cap 0

Setup read 53.1 ps worse than the first route before repair, so a whole new route is not a
repair stage. The run was stopped before its finish stage.

Run post_bfe8aed: the changed nets and every scan enable net
------------------------------------------------------------

Commit bfe8aed goes back to the incremental route, and takes up with the changed nets every
net that reaches a scan enable pin (320 nets), so that no old wire meets an SE pin. The
repair added 264 cells, resized or moved 31 and swapped 45 to another Vt in place; 553 nets
had changed and 873 were routed again. The router met no DRT-1231 and converged in seven
passes and 30 minutes at 12 threads (peak 23.9 GB)::

    pass  0      1      2      3    4    5    6
          9,426  2,241  2,063  25   6    6    0

The finish stage made the final database from it at commit bfe8aed::

    final: setup WNS -71.0 ps, TNS -285 ps, hold WNS 3.6 ps, 628771 cells, 29478 um2 of cells, slew 0, cap 0
    final: 5515 hold buffers in the block

========================  ========================  ========================  ========================
Figure                    detailed routes           post_b053faa              post_bfe8aed
========================  ========================  ========================  ========================
routing markers           0                         0                         0
setup at SS               -121.6 ps, TNS -2,137 ps  -174.7 ps, TNS -6,084 ps  -71.0 ps, TNS -285 ps
hold, worst corner        -23.2 ps at FF            -22.1 ps at FF            +3.6 ps at FF
slew and load misses      142 and 2                 199 and 0                 0 and 0
========================  ========================  ========================  ========================

The repair had reached +10.1 ps on the old wires. The worst path after routing runs from
``u_bank_crossbar.return_bank_d[2][3]`` (upsized to SDFHx3) through the bank decode and two
BUFx2 of fanout 10 to ``u_scatter.g_lane[2].u_add.a[28]``. Its launch clock arrives at
338.1 ps and its capture clock at 283.9 ps, so 54 ps of the miss is clock skew between the
crossbar's return registers and the lanes' adder inputs. Clocking those adder inputs later,
where the paths that start at them have room and their insertion delay stays below 350 ps,
is the next repair for this path; it has not been tried.

Sign-off run signoff_bfe8aed
----------------------------

Run ``signoff_bfe8aed`` is ``signoff run signoff/chol.toml -j 8 --record`` on that final
database, at commit 88320e4, whose flow and scripts for these stages are those of bfe8aed.
Timing and electrical rules improved as the stage measured, and hold passed at every corner.
The routing, DRC and LVS checks, clean on the detailed routes in run signoff_2db17d8, failed::

    FAIL  routing      5 of 21 items passed, 1870 s
            fail rules/Corner_Spacing/M3: 9987 in .../routing/violations.txt: _000004_ and _004445_ at 246.843 130.545 um, ...
    FAIL  drc          2 of 9 items passed, 1188 s
            fail rule/V1.M2.EN.2: 24317 of 'enclosure of V1 by M2 on one side : 5nm' at (154.49, 77.98) in chol, ...
    FAIL  lvs          6 of 7 items passed, 732 s
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 22.257 um, ...
    OPEN  slack        35 of 36 items passed, 925 s
            fail setup/func/SS: -0.070993 ns (at least 0), u_bank_crossbar.return_bank_d[2][3]$_DFF_P_/QN to
            u_scatter.g_lane[2].u_add.a[28]$_DFF_P_/D; 18 of 31687 endpoints miss, by 0.2851 ns in all
    SIGNOFF FAIL chol (not signed off): 21 passed; failed: routing, drc, lvs, electrical, rebuilt; open: rtl, ir, slack

The electrical check failed only on its pending row, which no longer applies and has been
removed. The rebuilt check had no views to compare, because the views were built while the
run ran.

==================  ============================  ============================
Check               signoff_2db17d8               signoff_bfe8aed
==================  ============================  ============================
routing             0 violations                  48,188 violations
drc, judged rules   clean                         27,364 markers in 7 rules
lvs                 clean                         13 wires missing from the GDS
setup at SS         -121.6 ps, 69 endpoints       -71.0 ps, 18 endpoints
hold                -11.6 ps at FF                +3.6 ps at FF, +11.9 at TT
electrical          142 slew, 2 load misses       none
clock slew          36.6 ps                       36.8 ps
static drop, VDD    3.08%                         3.08%
power               186.0 mW                      186.1 mW
==================  ============================  ============================

The markers lie at nets that the stage did not route again. Five nets beside the first
DRC markers (``_026450_``, ``_026500_``, ``_035660_``, ``_025755_`` and ``_026823_``) keep
the same vias in both databases, but their wires in the detailed routes hold 15, 1, 1, 1 and
18 patch rectangles and after the post-route stage none.

The lost patches
----------------

Decoding every wire of the two databases settled it. Before the router (the repaired
database, ``9_post_route_repaired.odb``) 73,830 nets held 179,692 patch rectangles; after the
stage no net held one, and every net's wire was encoded anew as a tree with its pins, the
form in which extraction orders the wires. The stage wrote its database after extracting
the new routes in the same session, and extraction drops the router's patches, as the finish
stage's script already noted. Commit 0774d02 writes the database before extraction in the
post-route and ECO stages. A failed stage now also leaves no target behind
(``.DELETE_ON_ERROR``).

Run post_0774d02
----------------

The stage ran again on the same routes with the script of commit 0774d02 (also padding the
freed cells through ``sta::find_instance``, commit a1c42ac). The repair was the same (264
cells added, 31 resized or moved, 45 swapped in Vt, 873 nets routed again), and the router
converged in seven passes and 33 minutes at 12 threads (peak 24.1 GB)::

    pass  0       1      2      3   4  5  6
          12,905  2,819  2,471  53  8  8  0
    9_post_route: setup WNS -72.0 ps, TNS -290 ps, hold WNS 3.6 ps, 106968 cells, 14809 um2 of cells, slew 0, cap 0

The new database keeps 186,219 patches on 74,656 nets, against 186,281 on 74,508 in the
detailed routes. The finish stage of commit ca43a0a made the final database from it, with
the register names of runs/rtl_names.rst.

Sign-off run signoff_ca43a0a
----------------------------

Run ``signoff_ca43a0a`` is ``make signoff`` at commit ca43a0a on that final database.
Routing, DRC, LVS and rtl now pass in every judged item, and fail only on their pending rows,
which no longer apply::

    FAIL  routing      6 of 7 items passed, 1812 s
            fail pending/*: nothing fails under the pending row chol:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1297 s
            fail pending/*: nothing fails under the pending row chol:drc: remove the row
    FAIL  lvs          7 of 8 items passed, 689 s
            fail pending/*: nothing fails under the pending row chol:lvs: remove the row
    FAIL  rtl          7 of 8 items passed, 1606 s
            fail pending/*: nothing fails under the pending row chol:rtl: remove the row
    OPEN  slack        35 of 36 items passed, 1171 s
            fail setup/func/SS: -0.071955 ns (at least 0), u_bank_crossbar.return_bank_d[2][3]$_DFF_P_/QN to
            u_scatter.g_lane[2].u_add.a[28]$_DFF_P_/D; 18 of 31687 endpoints miss, by 0.2899 ns in all
    OPEN  ir           1 of 2 items passed, 1494 s
            fail drop/VDD: 3.0836 % (at most 3), 21.6 mV at clkbuf_macro_4 (156.978, 171.99)
    SIGNOFF FAIL chol (not signed off): 23 passed; failed: rtl, routing, drc, lvs, rebuilt; open: ir, slack

Electrical passed (no slew or load miss), and hold passed at every corner. The rebuilt check
compared the committed timing models, built from run full_2db17d8's final database, with the
new ones, which differ by the post-route stage's port buffers (198 to 201 entries per
corner). The pending rows of routing, DRC, LVS and rtl were removed, and the models of this
database were committed.

Sign-off run signoff_ff2c954
----------------------------

Run ``signoff_ff2c954`` is ``signoff run signoff/chol.toml --record`` at commit 534b8a2 on the
final database of the finish stage of commit 6af0e63, which adds the VDD band over the upper
bank row (runs/ir_band.rst), with the timing models of that database committed::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 445 s
    PASS  drc          3 of 3 items passed, 778 s
    PASS  electrical   13 of 13 items passed, 788 s
    OPEN  slack        35 of 36 items passed, 791 s
    FAIL  ir           2 of 3 items passed, 870 s
            fail pending/*: nothing fails under the pending row chol:ir: remove the row
    PASS  rtl          7 of 7 items passed, 1040 s
    PASS  routing      6 of 6 items passed, 1363 s
    SIGNOFF FAIL chol (not signed off): 27 passed; failed: ir; open: slack

The static drop read 2.82% (19.7 mV) on VDD and 1.83% on VSS, so the ir check failed only on
its pending row, which was removed after the run. Setup at SS is the one miss left to the
sign-off command on revision A.

=========================  ========================  ========================  ========================
Figure                     signoff_2db17d8           signoff_bfe8aed           signoff_ff2c954
=========================  ========================  ========================  ========================
routing                    0 violations              48,188 violations         0 violations
drc, judged rules          clean                     27,364 markers            clean
lvs                        clean                     13 wires missing          clean
rtl                        3,085 registers differ    3,085 registers differ    pass
setup at SS                -121.6 ps, 69 endpoints   -71.0 ps, 18 endpoints    -72.0 ps, 18 endpoints
hold, worst corner         -11.6 ps at FF            +3.6 ps at FF             +3.6 ps at FF
slew and load misses       142 and 2                 none                      none
static drop, VDD and VSS   3.08% and 1.74%           3.08%                     2.82% and 1.83%
=========================  ========================  ========================  ========================

The own checks of ``make signoff`` at commit ca43a0a (run signoff_ca43a0a, the same layout
before the band) read the insertion delay at 353.4 ps at
``u_bank_crossbar.g_bank[10].u_sram.wr_data[43]`` in both modes and 12 of 265 port
registers at 317.4 to 318.1 ps, all ``m_axis_tdata``, and both fail. The SLVT share (3.0%),
the outline and layers, the revision B room (44.4% against 45.0%), the timing models at SS,
TT and FF, the scan shift and the four-state reset pass.

The worst path
--------------

Seventeen of the 18 missing endpoints are adder inputs ``u_scatter.g_lane[*].u_add.a``, and
one is ``u_diag.fma_b[12]``. On the worst path the launch clock reaches the crossbar's return
register at 338.1 ps through the ungated registers' trunk and its six delay buffers, and the
capture clock reaches the adder input at 283.9 ps (early, with the 0.95 derate) through the
scatter lanes' clock gate. The two branches part at the clock port, so no common path is
credited back. The data path then spends 297 ps in a chain of six AO221 gates of the
scatter's operand select, with the crossbar's read data (``lane_read_data``) entering at its
head; synthesis treats that unit input as arriving at time zero. The capture registers'
late clock is 333 ps, so clocking them later can gain at most 17 ps below the 350 ps
insertion limit.

Commit c83ed1e on branch operand-select joins the forwarded sums apart from the bank word
in the scatter's RTL and keeps them as a net of their own, so that the bank word enters the
select last. The top-level testbench passes on it (12 runs). Run opsel_c83ed1e took it
through synthesis, placement, the tree and global routing at 8 threads. There the same
path ends in two AO21 gates (101 ps) after the crossbar's read data, against eight gates
before, but the new netlist placed differently: before repair the global routes read
-279.8 ps with 6 overflowed cells (-236.2 ps and none in run full_2db17d8), with unbuffered
crossbar nets of 35 fF on the worst path. Its repair had not ended when this was written.

CI
--

Run ``ci_4ef9d13``: ``.ci/run`` on a clean clone of commit 4ef9d13 with an empty HOME
passed in 16 minutes 9 seconds, with the synthesis of commit a558dbf, and run ``ci_eb0a4a7``
on commit eb0a4a7 in 13 minutes 53 seconds.

Run ``ci_d39ad42``: ``.ci/run`` on a clean clone of commit d39ad42 with an empty HOME passed
in 14 minutes 50 seconds, with the synthesis of run full_2db17d8 again.
