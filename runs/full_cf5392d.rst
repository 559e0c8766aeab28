Second full pass: shared skew delay
===================================

Run ``full_cf5392d`` is the first full pass (runs/full_a50b073.rst) again from the same
placement, with the clock stage of commit cf5392d: a delay that every leaf below a tree
net can take goes in once at that net, with buffers of the net's own driver, and only the
rest goes in at each leaf. Every script of the run is that of commit cf5392d. The
placement is run route_d4637bf's, whose scripts and settings are those of cf5392d for
that stage. The clock tree and global routing ran on 3 threads, detailed routing and the
finish stage on 12, all in a scratch copy of the repository; the results were then moved
into the main build folder for the sign-off run and the own checks.

Stages
------

==================  ========  =========  =========  =======  ===========  ==========
Stage               WNS (ps)  TNS (ps)   Hold (ps)  Cells    Cell area    Time
==================  ========  =========  =========  =======  ===========  ==========
clock tree          -4.3      -4         -1.9       136,722  19,630 um2   8 min
global route        -135.8    -8,004     -11.9      136,722  19,630 um2   --
global-route repair -33.2     -168       +4.5       137,256  19,691 um2   19 min
detail route        -33.2     -168       +2.6       137,256  19,691 um2   52 min
final, extracted    -91.0     -5,385     -14.9      137,256  19,691 um2   7 min
==================  ========  =========  =========  =======  ===========  ==========

Against run full_a50b073: 607 skew buffers in place of 4,233, 3,924 cells and 529 um2
fewer, 9,418 hold buffers (9,146 after the tree, 272 at global route) against 9,706, and
the area south of the lower bank row at 78.8% after the tree against 83.1%. The port
registers were at 296.0 to 337.1 ps on the global routes before their 46 buffers.

Detailed routing
----------------

==== =========== ================  ==================
Pass Violations  Time (minutes)    full_a50b073
==== =========== ================  ==================
0    81,907      21                112,716, 33 min
1    27,770      25                45,286, 57 min
==== =========== ================  ==================

9,919 of the 27,770 markers, 36%, still lie in x 60 to 120 um, y 20 to 60 um, south of
the lower bank row.

Sign-off run
------------

``signoff run signoff/chol.toml -j 12 --record`` (signoff 1.6d) took 41 minutes and ended
in SIGNOFF OPEN: 21 checks pass, and the 7 that miss all stand in signoff/pending. The
run read the pending list of run full_a50b073, so the reasons in brackets in its output
are that run's; runs/signoff_full_cf5392d.txt is an excerpt of the output, and the figures
went to runs/signoff.csv.

============  ===============================================================================
Check         Miss (full_a50b073 in brackets)
============  ===============================================================================
routing       28,222 markers in 41 rules (45,750 in 45); 0 of 137,991 signal nets open
drc           23 of 26 judged rules fail in the 111 windows drawn (of 551), for example M4.W.3
              1,131, M5.AUX.3 1,127, M4.AUX.3 1,007, M4.S.1 427 (25 of 28); 78,192 markers in
              20 rules that stock blocks also break are not judged
lvs           889 shorts, VDD to VSS among them (1,263)
slack         setup -91.0 ps at SS, 189 endpoints, TNS -5,385 ps (-100.5, 217, -6,595), from
              the scatter unit's read pointer to panel bank 1's read enable; hold -14.9 ps at
              FF, 16 endpoints (-11.0, 47), and -0.9 ps at TT, 1 endpoint, on a shift path
              into the array's strip 1, in both modes
clocks        clock slew 77.0 ps at TT against 60 ps at 3 of 20,164 pins (63.1 at 4)
electrical    328 slew misses at SS, worst 450 ps against 320 (282, 536), 7 capacitance misses,
              28.1 fF against 23.0 fF (2), in both modes
ir            static drop 5.82% on VDD and 7.45% on VSS against 3%, at panel bank 11's macro
              (5.83% and 7.47%)
============  ===============================================================================

Passed: lock, size, bench, structure, design, placement, coverage, equiv, grid, mutants,
gatesim, power (195.0 mW), rtl, crossings, parasitics, corners, exceptions, constrained,
sdc, macros, goals. Not applicable: frozen, rebuilt, antenna (the kit has no antenna
rules), levels, faults, record (figures written, not compared).

The static drop barely moved with the cells: it comes from the grid and the feed. At
195 mW on 0.051 mm2 of core the block draws 3.8 W/mm2; the drop is 30 to 41 mV over the
bank rows and north of the upper one, and 5 to 10 mV over the logic south of the lower
row (run full_a50b073's voltage map, counted in 20 um squares), with the same bumps at
50 um on M9 straps of 1.6 um. The grid's top layers have not been changed yet.

Own checks
----------

Run on the final database (the commands of ``make signoff-scripts``, run one by one):

=======================  =====  ===============================================================
Check                    State  Result
=======================  =====  ===============================================================
check_insertion_delay    PASS   346.4 ps at SS at most, at a register of the stream output, both modes
check_vt_mix             PASS   3,945 of 137,256 cells SLVT, 2.9%
check_port_registers     FAIL   17 of 266 outside 320 to 350 ps, 316.3 to 346.4 ps, mean 335.8 ps
check_outline            PASS   1.500, 51.9% at the floorplan, signals on M1 to M7
check_eco_room           FAIL   arbiter region 58.0% against a mean of 49.8%
scan shift simulation    PASS   all eight chains
four-state reset (R1)    PASS   no unknown control output in 602 cycles
=======================  =====  ===============================================================

Picture
-------

runs/chol_final.png is this run's final database drawn by ``make image-final``, reduced to
700 pixels and 64 colours, signal wires over the cells and supply nets hidden.
