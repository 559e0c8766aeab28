Trial synthesis and the array size
==================================

2 x 2 array, commit 25b23b6
---------------------------

Run ``synth_25b23b6``: ``make synth`` (Yosys, LVT and SLVT libraries at SS, delay-driven
ABC script at 1,111 ps) on the RTL of commit 25b23b6, 8 minutes. The figures are cells as
mapped, before scan, placement and repair, and the macro area rests on the kit's abstract
views.

========================  =======  ======  ======================
Unit                      Cells    Flops   Cell area (um2)
========================  =======  ======  ======================
chol_array (4 PEs)        49,207   9,286   6,607
chol_diag                 27,166   4,798   3,547
chol_scatter (4 lanes)    16,338   2,242   1,969
chol_bank_crossbar        14,716   1,363   1,741
chol_stream_out           4,444    948     581
chol_stream_in            3,451    961     484
chol_bank_arbiter         3,302    364     415
chol_sequencer            1,399    203     168
chol_update_buffers       1,363    2       120
other                     15       3       2
total                     121,386  20,170  15,394 (+ 11,176 of macros)
========================  =======  ======  ======================

One FMA maps to about 7,200 cells, so the five FMAs of the four PEs and the diagonal unit
hold about 36,000 cells. The two operand strips of the array (4,096 flops) and the
diagonal unit's strip, reciprocal and slot registers (about 3,000 flops) come next.

The design is 2.4 times the planned 50,000 cells, and within the ceiling of 100,000 cells
for the synthesized netlist of the specification only after the 1.5 allowance that the
sign-off command gives (logic cells, buffers aside). ``ARRAY_COLS`` stays at 2. The RTL is
written for 2 only, and at 1 the count would still be about 105,000 (two FMAs and their
accumulators less), twice the estimate, for twice the cycles. This is an open item: the
count is off the estimate with the parameter set, and nothing was padded or cut.

Flow settings that follow from the count: the floorplan's cell area is 15,934 um2 (from
the previous synthesis), which gives a core of 279.45 x 186.3 um at 51.5% at the
floorplan.


2 x 1 array, commit 5114408
---------------------------

Run ``synth_5114408``: ``make synth`` (Yosys, LVT libraries at SS, delay-driven ABC script
at 1,111 ps, with the multiplexers of the late unit inputs mapped in a pass of their own)
on the RTL of commit 5114408, 93 s. ``ARRAY_COLS`` is 1, and the RTL is the merge that
registers the scatter lanes' queue heads (commits 2c31105 and 25e1a8b), names the
arbiter's gates under ``u_bank_arbiter`` (b2f7503) and brings ``m_axis_tready`` to one
gate ahead of its registers (f2673f7). The figures are from that commit's synthesis
report: the per-unit statistics taken before the flatten (build/chol/synth_stat.txt) and
those of the flat netlist (synth_stat_flat.txt). As in the 2 x 2 table, the cells of a
unit include its macros and the cell area leaves them out.

::

    95682 2.29E+04 cells
    Chip area for module '\chol': 22939.918660
      of which used for sequential elements: 4159.965600 (18.13%)
    synth: 3019 gates and 365 flops and clock gates under u_bank_arbiter, of 3384 cells in chol_bank_arbiter$chol.u_bank_arbiter

========================  =======  ======  ======================
Unit                      Cells    Flops   Cell area (um2)
========================  =======  ======  ======================
chol_diag                 27,096   4,798   3,531
chol_array (2 PEs)        22,424   3,332   2,869
chol_scatter (4 lanes)    16,890   2,298   2,035
chol_bank_crossbar        15,366   1,363   1,803
chol_stream_out           4,290    948     566
chol_stream_in            3,451    961     484
chol_bank_arbiter         3,384    364     424
chol_sequencer            1,418    203     170
chol_update_buffers       1,363    2       120
other                     15       3       2
sum of the units          95,697   14,272  12,004
flat netlist              95,682   14,266  12,001 (+ 10,939 of macros)
========================  =======  ======  ======================

The flatten and the clean-up after it remove 15 cells, 6 of them flops, so the flat
netlist has 95,682 cells. The report counts the 23 macros at their Liberty area,
10,938.7 um2, and the 22,939.9 um2 of the block therefore hold 12,001.2 um2 of standard
cells. The macros' LEF outlines, which the floorplan places, take 11,175.6 um2. The
floorplan stage of the same commit reads the same cells::

    [INFO IFP-0102] Core area:                        44097.283 um^2
    [INFO IFP-0103] Total instances area:             23176.840 um^2
    [INFO IFP-0104] Effective utilization:                0.526

A first setting of 11,764 um2 for the floorplan was the report's total less the LEF
outlines of the macros, which mixes two areas of the macros and falls 236.9 um2 short of
the cells. The settings now give 12,001 um2, and the floorplan stage stops on a figure more
than 1% off the netlist's. The 2 x 2 total of 15,394 um2 above was formed the same way,
and its unit rows add up to 15,634 um2. The comparison below uses the unit rows of both
tables and the flat cell counts.

==================================  ===============  ===============
Figure                              2 x 2, 25b23b6   2 x 1, 5114408
==================================  ===============  ===============
cells in all                        121,386          95,682
flops, sum of the units             20,170           14,272
cell area, sum of the units         15,634 um2       12,004 um2
chol_array cells                    49,207           22,424
chol_array flops                    9,286            3,332
against the 50,000-cell estimate    2.4 times        1.9 times
==================================  ===============  ===============

The array is 26,783 cells smaller. It has two PEs and two FMAs fewer, and at 2 x 1 it
reads the shared column words again for every group into a four-entry queue in place of
the two 32-entry operand strips and their read multiplexer (commit 183a935), with stream
and write queues of four entries (commit 284072c). The other units grew by 1,079 cells in
all with the RTL changes since commit 25b23b6, most of them in the crossbar (650) and the
scatter (552). The 2 x 2 record forecast about 105,000 cells at 2 x 1 with the strips
kept, and the measured count is 9,318 below that.

The design is 1.9 times the requirements' estimate of about 50,000 cells, which was made
before any synthesis, and below the ceiling of 100,000 cells in the sign-off limits. The
planned size is now this count. Nothing was padded or cut to reach it.

The report gives no timing, and neither timing nor the size check of the sign-off command
was run on this netlist for this record. The outline that follows from the count is
derived in the specification's floorplan section.
