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
