First full pass: routed block, GDS and a full sign-off run
==========================================================

Run ``full_a50b073`` took the global-route database of run route_d4637bf through
detailed routing, fill, the final database, GDS and parasitics, and then through the full
``signoff run signoff/chol.toml`` in both modes with ``--record``, and through the own
checks. Detailed routing and the finish stage ran with the scripts of commit a50b073 on
12 threads; the stages before them are those of run route_d4637bf (runs/route_d4637bf.rst),
whose global-route stage counted 15 ps for each port-register buffer where the committed
script counts 20. Detailed routing stops after its second pass (setting
``route_last_pass``; commit a50b073 named it ``route_passes`` with a comment that said one
pass, and c306d5d corrected the name). The block is not clean: the run is the first
full pass, which the plan asks for however dirty, to show every class of miss on the
real design.

Stages
------

==================  ========  =========  =========  =======  ===========  ==========
Stage               WNS (ps)  TNS (ps)   Hold (ps)  Cells    Cell area    Time
==================  ========  =========  =========  =======  ===========  ==========
global-route repair -7.6      -23        +6.8       141,180  20,220 um2   (route_d4637bf)
detail route        -7.6      -23        +5.4       141,180  20,220 um2   97 min
final, extracted    -100.5    -6,595     -11.0      141,180  20,220 um2   8 min
==================  ========  =========  =========  =======  ===========  ==========

The detail-route line still times the global-route estimate; the final line times the
extracted wires (``extract_parasitics``, SPEF read into each corner). The final stage's own
cell count, 712,469, includes the fill. Hold is the worst of SS and FF; the miss is at FF.

Detailed routing
----------------

==== =========== ================
Pass Violations  Time (minutes)
==== =========== ================
0    112,716     33
1    45,286      57
==== =========== ================

The first pass repeated run route_d4637bf's count exactly at the same thread count. After
the second pass the router's report holds 35,426 markers (rectangle-only, metal spacing,
end-of-line keep-out and shorts, most on M2 to M5). Counted in 20 um squares, 13,189 of
them, 37%, lie in x 60 to 120 um, y 20 to 60 um, the area south of the lower bank row that
was 82.6% full after the clock tree. A count of that area's cells on the clock-tree
database gives 2,634 flops of the array's strips, 490 tree buffers, all BUFx24 (214 um2),
1,061 skew buffers (186 um2) and 899 hold buffers (66 um2): the tree builder used its root
buffer, BUFx24, for the trees below the strips' clock gates.

Sign-off run
------------

``signoff run signoff/chol.toml -j 12 --record`` (signoff 1.6d) took 48 minutes and ended
in SIGNOFF FAIL. Six checks failed only because their rows in signoff/pending no longer
had a miss under them (structure, antenna, power, corners, parasitics, record); those rows
are removed. The run read the earlier pending list, so the reasons in brackets in its
output are the earlier ones; runs/signoff_full_a50b073.txt is an excerpt of that output.
The misses:

============  ===============================================================================
Check         Miss
============  ===============================================================================
routing       45,750 markers in 45 rules; 0 of 141,915 signal nets open
drc           25 of 28 rules fail in the 111 windows drawn (of 551), for example M4.W.3 2,082,
              M5.AUX.3 1,606, M4.AUX.3 1,529, M4.S.1 550; 87,714 markers in 21 rules that
              stock blocks also break are not judged
lvs           1,263 shorts, VDD to VSS among them
slack         setup -100.5 ps at SS (217 of 43,557 endpoints, TNS -6,595 ps), at the panel
              bank 6 write data from the sequencer's bank mode; hold -11.0 ps at FF (47
              endpoints), on a shift path of the array's strip 0, in both modes
clocks        clock slew 63.1 ps at TT against 60 ps at 4 of 20,164 pins (bank arbiter)
electrical    282 slew misses at SS (worst 536 ps against 320), 2 capacitance misses (27.3 fF
              against 23.0 fF), in both modes
ir            static drop 5.83% on VDD and 7.47% on VSS against 3%, at panel bank 11's macro
============  ===============================================================================

Passed: lock, size, bench, design, coverage, placement, crossings, equiv, mutants,
gatesim, rtl, exceptions, constrained, sdc, macros, grid, goals, and, apart from the stale
pending rows, structure (the scan_out ports now have one driver each), antenna (the kit
has no antenna rules), power (196.3 mW), corners and parasitics. Not applicable: frozen,
rebuilt, levels, faults. The figures went to runs/signoff.csv.

Own checks
----------

Run on the final database (the commands of ``make signoff-scripts``, run one by one):

=======================  =====  ===============================================================
Check                    State  Result
=======================  =====  ===============================================================
check_insertion_delay    FAIL   359.0 ps at SS against 350 ps, at a register of strip 1, both modes
check_vt_mix             PASS   7,623 of 141,180 cells SLVT, 5.4%
check_port_registers     FAIL   26 of 266 outside 320 to 350 ps, 313.4 to 346.0 ps, mean 332.6 ps
check_outline            PASS   1.500, 51.9% at the floorplan, signals on M1 to M7
check_eco_room           FAIL   arbiter region 59.4% against a mean of 51.1%
scan shift simulation    PASS   all eight chains
four-state reset (R1)    PASS   no unknown control output in 602 cycles
=======================  =====  ===============================================================

The revision B room check first read the region as 100% full against a mean of 91.2%,
because it counted the fill; it now leaves fill out (commit fe6b9b9), and the figure above
is from the corrected script.

Findings
--------

- Detailed routing does not converge because of cell density, not track use: the global
  routes used 30.6% of the tracks, and over a third of the remaining markers lie in 5% of
  the core.
- Extracted wires cost 93 ps of setup against the global-route estimate. The worst paths
  run into the panel banks' write data and read enables, and through the scatter unit's
  adders; the detours of the unconverged routing add to them.
- The static drop is twice the limit at the upper bank row's macros. The grid over the
  macros, not the bump feed, is the first suspect; it has not been examined yet.
- The insertion delay passes 350 ps on extracted wires, because the skew target puts the
  leaves 337 to 366 ps late on estimated wires.

Picture
-------

runs/chol_final_a50b073.png is the final database drawn by ``make image-final`` (commit a50b073,
this run), reduced to 700 pixels and 64 colours. Signal wires are drawn over the cells;
the supply nets are hidden.

Clock-stage trials on the same placement
----------------------------------------

Both start from run route_d4637bf's placement. The clock tree and global routing ran on
3 threads, detailed routing on 10.

- ``route_cf5392d``: a delay that every leaf below a tree net can take goes in once, at
  that net, with buffers of the net's own driver; the rest goes in at each leaf as before,
  and each macro's own buffer counts as a leaf that takes no delay. 607 skew buffers in
  place of 4,233 (111 of them above the leaves), leaves 336.9 to 364.2 ps late after the
  third pass (337.8 to 366.1 before), 9,146 hold buffers, 136,722 cells and 19,630 um2
  after the tree (140,655 and 20,156 um2), and the area south of the lower bank row at
  78.8% (83.1%, counted the same way). Global routing: 0 overflow, setup -135.8 ps before
  repair and -33.2 ps, TNS -168 ps, hold +4.5 ps after it, at the read enables of the
  panel banks. The port registers were clocked at 296.0 to 337.1 ps before their 46
  buffers. The first routing pass left 81,907 violations (112,716). The change is in
  ``flow/cts.tcl`` from commit cf5392d, and the run went on to the second full pass,
  run full_cf5392d (runs/full_cf5392d.rst).
- ``cts_small_tree``: the same, with BUFx12f as the root buffer (which the tree builder
  also used inside the clock gates' trees) and BUFx8 as the tree and cluster buffer. Area
  after the tree 19,210 um2, the area south of the lower bank row at 73.0%, and the port
  registers at 325.8 to 352.7 ps with no buffers, but 9,651 hold buffers, 10 overflows and
  setup -209.9 ps on the global routes before repair, -46.7 ps with hold -5.4 ps after it.
  It is not in the committed flow.
