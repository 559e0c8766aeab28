Routing with the scan chains reordered by clock leaf
=====================================================

Run ``route_d4637bf`` took the global placement of run route_38e50b1 (same scripts and
settings for that stage) through placement, the clock tree, global routing with repair
and detailed routing, with the scripts of commit d4637bf in a scratch copy of the
repository. Placement and the clock tree ran on 7 threads, global routing on 14 and
detailed routing on 12. Timing is at SS for setup and at the worst of SS and FF for
hold, with wires estimated from the placement or the global routes.

The changes against run route_38e50b1 are these:

- Placement repairs no hold. On ideal clocks it had added 3,032 buffers, most of them on
  shift paths.
- After the tree, each scan chain is reordered to visit its flops leaf by leaf
  (``flow/scan_reorder.tcl``). Shift paths between two leaves fell from 16,191 to 2,655.
- After global routing, the stream port registers get buffers in front of them to reach
  the 320 to 350 ps window. This run counted 15 ps a buffer; the committed script counts
  the 20 ps that was measured afterwards.
- No cell padding. A padded copy of the run, from the padded global placement, ended
  global routing with 1 overflow and setup -178.1 ps, TNS -19,251 ps, hold -19.6 ps
  before repair, against 0, -126.3 ps, -9,829 ps and -4.1 ps here, so it was stopped
  there.

====================  ========  =========  =========  =======  ===========  ============
Stage                 WNS (ps)  TNS (ps)   Hold (ps)  Cells    Cell area    Time
====================  ========  =========  =========  =======  ===========  ============
placement             +1.1      0          -14.7      123,638  17,645 um2   4 min
clock tree            +0.2      0          -2.3       140,655  20,156 um2   18 min
global route          -126.3    -9,829     -4.1       140,655  20,156 um2   --
global-route repair   -7.6      -23        +6.8       141,180  20,220 um2   19 min
====================  ========  =========  =========  =======  ===========  ============

Clock tree and hold
-------------------

Skew buffers brought the leaves from 259.8 to 362.6 ps late before the first pass to
337.8 to 366.1 ps after the third, with 4,233 skew buffers. Hold repair after the tree
found 4,485 end points below the 10 ps margin and added 9,455 buffers, and global-route
repair added 251 more, 9,706 in all against 22,590 in run route_38e50b1. The rest are
mostly at the SRAM inputs, whose 50 ps hold time takes two to five buffers each.

Global routing
--------------

Global routing on M2 to M7 ended with no overflow at 30.6% of the routing resources
(M2 46.9%, M3 40.0%, M4 37.3%, M5 18.8%, M6 27.9%, M7 5.3%). Before the port-register
step, the port registers were clocked at 297.6 to 329.3 ps on the global routes, and 47
buffers went in front of them.

Detailed routing
----------------

The router's first pass took 43 minutes and left 112,716 violations, against 124,516 in
run route_38e50b1. The run was then stopped, because at the earlier run's rate of about
10% fewer markers a pass it could not converge in the time left, and the cores went to
the next trials.

==============  =====  =====  =====  =====  =====  =====  =====  =====  =====
Marker          M1     M2     V2     M3     V3     M4     V4     M5     M6
==============  =====  =====  =====  =====  =====  =====  =====  =====  =====
eolKeepOut      0      16645  0      4325   0      5050   0      1175   197
Metal Spacing   577    2535   0      8270   0      8542   0      2940   588
Short           0      6803   331    3006   74     3273   117    1368   424
Rect Only       0      6051   0      2521   0      8141   0      7835   400
Recheck         19     6167   0      4353   0      1523   0      422    121
EOL             0      3282   0      1185   0      774    0      145    34
CutSpcTbl       0      0      0      0      1666   0      1412   0      0
==============  =====  =====  =====  =====  =====  =====  =====  =====  =====

The table leaves out the V1, V5, V6 and M7 columns and the Corner Spacing and NS Metal
rows, which hold 425 markers together. The routing itself is not short of tracks: global
routing used 30.6% of them. A map of cell density in 10 um bins of the global-route
database puts 12 of the 488 open bins over 85%, all south of the lower bank row
between x = 60 and 110 um and y = 20 and 60 um. That area is 82.6% full, and of its
cells 1,528 belong to the clock tree (881 skew buffers) and 767 are hold buffers, beside
the registers of the array's two strips. The next placement must therefore spend fewer
cells on skew and hold there.

Trials on the same placement
----------------------------

Two changes were tried from the placement of this run, each through the clock tree and
global routing with 7 or 8 threads, in scratch copies of the repository that differ from
commit 0077519 only as stated.

=========================  ==============================  ==============================
Figure                     ``cts_hb_bufx4``                ``cts_hb``
=========================  ==============================  ==============================
change                     HB delay cells allowed in hold  HB delay cells allowed in hold
                           repair; skew buffers BUFx4      repair
hold buffers, tree         4,491                           4,528
leaves late, after skew    337.8 to 381.9 ps               337.8 to 366.1 ps
clock tree                 -4.8 ps, hold +1.5 ps,          -0.6 ps, hold -2.1 ps,
                           135,691 cells                   135,728 cells, 19,929 um2
global route               0 overflow, -165.9 ps,          0 overflow, -119.3 ps,
                           TNS -18,497 ps                  TNS -8,867 ps, hold +1.0 ps
global-route repair        stopped by GRT-0228 (an edge    -25.7 ps, TNS -1,706 ps, hold
                           usage of 65,534) during         +5.6 ps, 136,110 cells,
                           incremental routing             19,985 um2, 126 hold buffers
=========================  ==============================  ==============================

The HB cells halve the hold buffers, but the area south of the lower bank row stays
82.3% full (11 bins over 85%), because the clock tree, not hold repair, adds most of the
cells there: at global placement the area is 57% to 59% full, after placement 61%, and
after the tree 82%, with 881 skew buffers among the array strips' 2,251 registers. BUFx4
skew buffers put the latest leaves 16 ps further over the insertion limit. A third copy
with ``-balance_levels`` on the tree builder gave a clock tree identical to the first
column's and was stopped. Neither change is in the committed flow yet.

Three more copies changed only the clock tree stage, on 4 threads, and were judged after
the tree. Without skew buffers (``cts_no_skew``) the leaves stay 259.8 to 362.6 ps late,
hold repair adds 13,231 buffers for 4,498 end points, and the tree ends at setup +1.1 ps,
hold +1.4 ps, 140,207 cells and 19,693 um2, so the cell count is the same as with skew
buffers, but the area south of the lower bank row is 74.3% full instead of 82.4%. Without
sink clustering the leaves spread from 337.9 to 481.3 ps after the skew passes and hold
was left at -44.8 ps. Register padding at global placement (3 sites each side of every
scan flop) left that area at 57% to 59% after global placement, as before, and was
stopped. A copy with sink clusters of 30 was stopped before its result.

The last copy (``cts_no_skew_hb``) combined both: no skew buffers and HB cells in hold
repair. Its tree was the smallest, with 5,277 hold buffers, setup +1.0 ps, hold +1.5 ps,
132,253 cells and 19,268 um2. On the global routes, though, the 100 ps between early and
late leaves cost setup: 1 overflow and -209.6 ps, TNS -16,080 ps before repair, against
-126.3 ps with skew buffers. The port registers were clocked at 280.6 to 359.6 ps there.
Its repair stopped with the same GRT-0228 error as ``cts_hb_bufx4``, during incremental
routing. The committed flow therefore keeps the skew buffers and the plain hold buffers of
run route_d4637bf, and the next run must find the cells south of the lower bank row
another way, for example by keeping the skew buffers out of that area or by sharing one
delay between neighbouring early leaves.

A first routing pass alone on the repaired global routes of ``cts_hb``, on 14 threads,
left 109,337 violations in 36 minutes, against 112,716 for run route_d4637bf on 12
threads. Halving the hold buffers with HB cells therefore removes only 3% of the markers,
which again points at the clock tree's cells south of the lower bank row.
