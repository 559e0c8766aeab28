Placement at SS and the floorplan
=================================

Run ``place_25b23b6``: ``make place`` on commit 3847565 (RTL of 25b23b6), 8 threads,
12 minutes 45 seconds from synthesis to the legalized, repaired placement. Timing is at
SS with estimated wires, ideal clocks, 33 ps setup uncertainty, 5% derates and scan flops
in place.

=================  ==========  ===========  =========  ========  ==========
Stage              WNS (ps)    TNS (ps)     hold (ps)  cells     cell area
=================  ==========  ===========  =========  ========  ==========
global placement   -321.4      -13,669      -14.2      121,370   17,101 um2
placement          +1.1        0            +7.5       127,427   17,933 um2
=================  ==========  ===========  =========  ========  ==========

::

    6_global_place: setup WNS -321.4 ps, TNS -13669 ps, hold WNS -14.2 ps, 121370 cells, 17101 um2 of cells, slew 27735, cap 160
    7_place: setup WNS 1.1 ps, TNS 0 ps, hold WNS 7.5 ps, 127427 cells, 17933 um2 of cells, slew 3, cap 0

The placed design meets the 55 ps target of this stage. The earlier run on the RTL before
commit 25b23b6 showed the diagonal unit as the cause of the worst paths (its slot pick,
34 cells into the FMA operand registers, -530 ps, and the FMA result fed straight into the
FMA's first stage, -776 ps, at global placement); after repair it placed at +0.4 ps, with
no margin. The pipelined diagonal unit of 25b23b6 left the FMA stages and the crossbar
paths between the lanes and the banks as the worst ones.

Congestion
----------

Run ``congestion_25b23b6``: ``make congestion`` (global route of the placed database,
M2 to M7, layer adjustment 0.25, which derates the resources by 25 to 32%).

::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      1072597    444721   41.46%   4 / 1 / 548
    M4      1138521    370876   32.58%   5 / 0 / 3855
    M6       877744    299524   34.12%   5 / 0 / 2440
    Total   6670862   2107908   31.60%  16 / 12 / 6951
    congestion: 10278 crossbar and arbiter nets, 326717 um of global route
    congestion: 4626 overflowing cells, 100 of them in the bank channels

.. image:: chol_congestion.png

The overflow is horizontal (M4 and M6) and sits in a band across the middle of the core,
under the eight bank columns, where the crossbar from the lanes in the south-west, the
array's operand reads from the south centre and the banks' pin faces meet. Only 100 of the
overflowing cells lie inside the bank channels, so the 20 um channels are not the limit.
Over the macros M6 is the only horizontal layer, and the nets crossing the centre are
mostly bank read data, bank write rows and ``m_axis_tdata``. Four other arrangements were
placed and routed globally on the same RTL, and none did better:

=========================================================  ========  =========
Arrangement                                                WNS (ps)  Overflow
=========================================================  ========  =========
first cut (this run, 5 extra iterations)                   +1.1      6,951
first cut, 20 extra iterations                             +1.1      11,361
30 um gap between the west and east bank pairs             -2.8      6,498 (earlier RTL, first cut 3,524)
placement density 0.50                                     -7.6      4,785 (earlier RTL, first cut 3,524)
bank pairs spread evenly over the width (23 um gaps)       -4.0      8,807
all macros on the south edge, banks in two towers of four  +1.6      20,703
=========================================================  ========  =========

Spreading the bank columns made the overflow and the crossbar's wire length worse, so the
floorplan is judged not routable and no arrangement tried fixes it. A fix probably needs a
crossbar or read multiplexer that sends less data east to west across the bank band, or an
arrangement change that goes through review. Detailed routing has not started from this
floorplan.


Second floorplan
----------------

The overflow of the first cut sat where every bank channel emptied into one band, so
the banks were split into two rows of four facing pairs, one bank to a column, and the
crossbar given the band between the rows. Each trial below ran ``make place`` and
``make congestion`` on the working tree of the day (RTL of 25b23b6, cell area 15,394 um2,
core 277.02 x 184.68 um, 6 threads), in a scratch copy of the repository. These trials
were not committed one by one, and their databases were not kept.

=============================================================  ========  =========
Arrangement                                                    WNS (ps)  Overflow
=============================================================  ========  =========
two rows, lower row on the south band, 33.5 um hub band        +0.7      2,642
two rows, lower row 15 um above the south band, 18.5 um hub    +0.7      3,496
first two-row cut with the read multiplexer split in halves    +0.2      1,159
update sets against the edges, banks centred, 40 um hub band   +2.0      394
the same with the split multiplexer                            +1.9      9
=============================================================  ========  =========

The hub band had to be tall. Splitting the read multiplexer into a west and an east
half of eight banks, with the halves kept as nets through synthesis, more than halved
the overflow on the same floorplan, because each half is reduced beside its banks. Both
went into commit f7cf7af.

A trial clock tree on the 394 arrangement stopped in legalization (``DPL-0036``) on 23
stream-in port registers and two hold buffers, packed between the upper bank row and
the ``s_axis`` pins, which then lay over the banks. The stream pins were moved to the
open corners west and east of the upper row, and the arbiter's registers and their
fan-in logic (3,441 cells) were padded by two sites for the revision B cells. That run
(``place_f7cf7af``) placed at +1.4 ps and 127,240 cells, but the stream data now ran
east to west over the upper bank row, and the overflow rose to 725 (M6 370, M4 222,
M2 127), centred at x = 120 to 140 um, y = 140 to 180 um. The same run with the stream
pins back over the banks gave 7.

=============================================  ========  ==========  =========  ========
Run                                            WNS (ps)  Hold (ps)   Cells      Overflow
=============================================  ========  ==========  =========  ========
place_f7cf7af, stream pins in the corners      +1.4      +7.3        127,240    725
place_pins_over_banks, pins as in the plan     +1.1      +8.0        126,670    7
=============================================  ========  ==========  =========  ========

The padding did not bring the arbiter below the mean density. Its registers' central
region (62.3 x 10.5 um) holds 56.2% of cells against a mean of 45.5%, because the
arbiter sits in the crossbar hub, the densest part of the block. Padding the registers
alone by four sites gave 53.8% against 45.2%. This is listed as a miss of the revision
B room check (``scripts/check_eco_room.tcl``).

The block went on to the clock tree and routing with the stream pins over the banks,
which the settings now hold. The corner-pin run reached the clock tree (setup -2.0 ps,
hold -20.9 ps at FF, 148,059 cells) and then stopped in global routing after 2 hours
27 minutes with the congestion too high (``GRT-0232``), so it was dropped.
