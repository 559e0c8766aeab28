First routing of the full block
===============================

Run ``route_38e50b1`` took the placement with the stream pins over the banks
(``place_pins_over_banks`` in the placement record) through the clock tree, global
routing with repair, and detailed routing. The clock tree and global routing ran in a
scratch copy of the repository with the scripts of commit 38e50b1, 6 threads, and the
settings file differed from the commit's only in a comment. Detailed routing ran from the
saved global-route database with ``flow/detail_route.tcl`` of 38e50b1, 12 threads. Timing
is at SS for setup and at the worst of SS and FF for hold, with wires estimated from the
placement or the global routes.

====================  ========  =========  =========  =======  ===========  ============
Stage                 WNS (ps)  TNS (ps)   Hold (ps)  Cells    Cell area    Time
====================  ========  =========  =========  =======  ===========  ============
placement             +1.1      0          +8.0       126,670  17,866 um2   --
clock tree            -1.4      -1         -15.4      149,426  20,817 um2   23 min
global route          -183.0    -12,099    -27.2      149,426  20,817 um2   --
global-route repair   -58.5     -1,001     +7.8       154,353  21,195 um2   72 min
====================  ========  =========  =========  =======  ===========  ============

Clock tree
----------

The 39 macro clock pins were taken off the clock before the tree was built and hung on
23 buffers of their own afterwards. Skew buffers brought the leaves from 259.9 to
364.0 ps late before the first pass to 337.2 to 366.2 ps after the third, with 4,233 skew
buffers in all, so the latest leaves sit up to 16 ps over the 350 ps insertion limit.
Hold repair added 3,032 buffers at placement, 14,857 after the tree and 4,701 at global
route, 22,590 in all. That is over the 3,000 to 15,000 that review finding R9 expected,
and the hold buffers are 15% of the block's cells.

Global routing
--------------

Global routing on M2 to M7 ended with no overflow after its extra rounds, at 31% of the
routing resources (M2 46%, M3 43%, M4 36%, M5 20%, M6 28%, M7 6%). The repair then left 69
setup endpoints failing. The worst is the read enable of bank 9, whose last gate
(``AOI21x1``) drives 20.3 fF of wire at a slew of 220 ps, from the scatter's read pointer
through 26 cells. The other failing endpoints are the scatter's queue counts, the operand
registers of PE (0, 0) and (1, 0), and the banks' read clock gates, all within 35 ps.

Detailed routing
----------------

Detailed routing did not converge and was stopped in its fourth pass.

=====  ==========  ==============
Pass   Violations  Time (minutes)
=====  ==========  ==============
0      124,516     51
1      52,888      45
2      48,413      47
3      43,657      31, stopped at half
=====  ==========  ==============

After the first pass, 18,065 of the violations were end-of-line keep-outs on M2 and most
of the rest spacing, short and rectangle-only markers on M2 to M5. Global routing had
found room on every layer, so the markers point at pin access in rows where cells abut.
The placement had no padding except around the arbiter, and the core was 63.7% full
after repair, macros included. Passes of 45 minutes that removed 8% to 10% of the
markers each would not have ended in this session.

To find where the markers lie, the first pass was run again on its own from the same
database (``detailed_route -droute_end_iter 0``, 7 threads, 57 minutes), and the 60,765
markers that it left in the database were counted in 10 um squares. Half of them (30,909)
lie below y = 84 um, south of the lower bank row, and the worst squares, up to 2,021 markers
each, lie at x = 70 to 100 um and y = 20 to 60 um, south of banks 0 and 1. Only 3,966 lie
within 5 um of a macro's side, so the macro pin faces are not the cause. That 30 x 40 um
area holds 1,112 um2 of cells, 93% of its area: 1,597 hold buffers, about 1,100 clock
and skew buffers and the operand strips of ``u_array``. The repairs after placement added
their buffers where their loads were, and legalization packed them into the rows.

So the next run must keep the local density down after the clock tree and hold repair,
not only at global placement. The measures are, in order: fewer hold buffers (the review
finding R9), fewer skew buffers by a leaf target that follows the global-route wires, and
a spreading step after hold repair. The one-site padding alone adds about 10% in such an
area and does not cure it.

Sign-off on the global-route database
-------------------------------------

With no routed database, the checks that need only the netlist were run with
``signoff run signoff/chol.toml --only gatesim,size,equiv,rtl,structure,crossings`` on
the global-route database in place of the final one. These are not a sign-off of the
block: the routed layout may differ only by fill and the final cleanup.

==========  ======  =====  ===========================================================
Check       Result  Time   Note
==========  ======  =====  ===========================================================
size        pass    42 s   121,525 synthesized cells
structure   fail    50 s   8 nets with drivers that can fight: ``scan_out[0]`` to ``[7]``
crossings   pass    129 s  the shift mode only shifts the chains and was not searched
equiv       pass    146 s  compared with scan_en = 0, scan outputs not compared
gatesim     pass    638 s  24 of 24 runs on the synthesized and the global-route netlists
rtl         pass    698 s  compared with scan_en = 0
==========  ======  =====  ===========================================================

The ``structure`` miss is real. Before stitching, each ``scan_out`` port was driven by an
output buffer from a tie cell. Stitching moved the port onto its chain's last net and
left the buffer driving a net without loads that still carried the port's name, so the
written netlist drove the port twice. The finish stage now removes those buffers and tie
cells before fill (16 cells). A trial on the global-route database printed each removal,
and the netlist it wrote drives each ``scan_out`` port once.

The timing, clock and electrical checks need extracted wires and could not run.

Own checks on the global-route database
---------------------------------------

The own checks of ``make signoff-scripts`` were run on the global-route database, with
``FINAL_DB`` pointing at it and its wires estimated from the global routes
(``estimate_parasitics -global_routing -spef_file``). The outline check could not judge the
signal layers, because the database has no routed wires.

=========================  ======  ==========================================================
Check                      Result  Figure
=========================  ======  ==========================================================
insertion delay, func      pass    flops 286.3 to 342.4 ps at SS, macro clock pins 251.6 to
                                   286.6 ps, at most 350 ps
insertion delay, shift     pass    the same tree and figures as func
port registers             fail    249 of 266 clocked outside 320 to 350 ps at SS, 289.7 to
                                   339.3 ps, mean 304.4 ps
Vt share                   pass    7,931 of 154,353 cells SLVT (5.1%), at most 25%
revision B room            fail    arbiter region 91.6 x 18.6 um at 62.0% density, mean 53.5%;
                                   365 arbiter registers on chains; 22 clock leaves of at most
                                   20 sinks against a limit of 24
outline and layers         fail    outline 1.500 and 51.9% pass; no routed wires to check
scan shift simulation      pass    8 chains of 2,520 or 2,521 flops, 65 or 66 bits checked at
                                   each scan_out after a full shift, no mismatch
=========================  ======  ==========================================================

The skew buffers of the clock stage aim each leaf at 362 ps late at SS with wires
estimated from the placement. With global-route wires the tree arrives earlier, and the
port registers, whose leaves lie near the north edge, come out 15 to 30 ps before the
window. A fix is to measure the port registers' leaves again after global routing and
delay those that are early, in the global-route repair, where the new clock buffers are
routed with the rest.

Padding trial
-------------

A first trial with a free site on both sides of every cell placed at +1.1 ps, hold
+6.9 ps and 126,663 cells, like the unpadded placement. Its clock stage then failed to
legalize 118 cells after hold repair (``DPL-0036``), port registers of ``u_stream_in`` and
``u_stream_out`` and hold buffers packed between the upper bank row and the stream pins.
The flow now keeps the free site on the left of each cell only, which still parts every
pair of neighbours by one site at half the area. That placement (``place_288f29d``, 8
threads) met +2.1 ps, hold +7.0 ps, 126,672 cells and 17,868 um2. Its clock stage
failed to legalize 3 cells at the same place, and ``flow/cts.tcl`` now lets that
legalization search twice as far. With that (``cts_dd9121d``, 12 threads, 15 minutes) the
clock stage legalized every cell, at setup -36.5 ps, TNS -897 ps, hold -15.9 ps at FF and
149,534 cells, so the far moves cost 35 ps of setup against the unpadded tree. Its
global route (``route_dd9121d``, 12 threads, 40 minutes with ten extra rounds) ended with
10 overflow (M6 8, M4 2) at 34.4% of the resources, and before repair at setup
-218.1 ps, TNS -45,242 ps and hold -44.6 ps, against -183.0 ps, -12,099 ps and -27.2 ps
without padding. Its repair had not finished when these figures were taken. The padding
alone makes timing worse and does not remove the crowding that the repairs cause.
