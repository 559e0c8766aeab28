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
passed in 17 minutes 28 seconds, and run ``ci_fb90c17`` on commit fb90c17 in 14 minutes
30 seconds.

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
cell and route again. The stage was run again from the detailed routes.
