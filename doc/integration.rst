=================================
Englewood-CHOL integration notes
=================================

Englewood-CHOL (``chol``) is one flat ASAP7 block of 262.71 x 176.58 um (core 258.39 x
172.26 um) with 23 SRAM macros and a 2 x 1 array of FP32 multiply-add PEs
(``ARRAY_COLS`` = 1), clocked at 900 MHz from one clock pin. It takes the Hessian on a
128-bit AXI4-Stream input, returns the Cholesky factor on a 128-bit AXI4-Stream output
and reports the end of a job on ``done`` and ``error``. The interface document states
what the ports do cycle by cycle, and the specification gives the design behind them.
These notes give what you need to place, power, clock, time and test the block in the
chip.

No view is for hand-off yet. The RTL changed at commit 2c3579d: the stream input now
holds ``s_axis_tready`` low at the edge after every beat with ``tlast`` and after the
DESCRIPTORS packet until the sequencer has checked every descriptor, so that a job sent
right after a faulting packet is no longer lost (the interface document gives the ready
window). The shift constraints now leave ``scan_en`` free, so that its tree is timed.
The layouts, sign-off runs and committed LEF and Liberty below are of the RTL of commit
5114408, whose two revisions ended in SIGNOFF PASS with every own check passing, but whose
databases a clean checkout did not rebuild (run clean_256e463). The first clean run of the
current RTL is run clean_2c3579d, and every figure that comes from the layout names its
run. Run full_2db17d8 is the latest full pass of the RTL of 5114408 behind these notes,
with the leaf buffer at the macro clock pins, and its detailed routing
converged to zero markers. Revision A's final database is made by the flow at commit
df0ad60 from those detailed routes. The post-route stage (run post_cf27e07) makes three
clock adjustments inside the block, which the clock section describes, and repairs setup
in three passes with the extracted wires read again after each. A second repair on its
routes (run fix_df0ad60) mends setup and hold without changing the tree, and its
incremental route ends at zero markers. The finish stage then gives the flops of the
widened register arrays their RTL names again and puts a VDD band on M9 over the upper
bank row. The final block holds 107,145 cells on 14,828 um2, 5,643 of them hold buffers.

Revision A's sign-off figures are from run signoff_c90ff85, ``signoff run
signoff/chol.toml --record`` at commit c90ff85, which ends in SIGNOFF PASS with 29 checks
passing. Run full_0ffd6c0 is the full pass before run full_2db17d8, whose macro clock
buffers were BUFx4. Where no 2 x 1
run has measured a figure, the figure of the 2 x 2 array's last full pass (run
full_cf5392d, die 281.34 x 189.00 um) is given and marked as such. All of these figures
will change with the next pass.


Views
=====

``make views`` builds the hand-off views of revision A from its final database into
build/chol/views/, and ``make views-eco`` builds those of revision B into
build/chol_eco/views/. The LEF abstract and the Liberty models are also committed under
views/chol/ and views/chol_eco/. The first line of each committed file names the make
target and the scripts that wrote it, and the sign-off run compares the committed files
with the views just built. GDS, netlist and parasitics are not committed. Their sha256
checksums are written to build/chol/views/chol.sha256 (build/chol_eco/views/chol_eco.sha256
for revision B), and build/chol/views/views.txt lists every view with its size and digest.

=====================  ============================  ===============================================
Step                   View                          Notes
=====================  ============================  ===============================================
floorplan, routing     chol.lef                      abstract with every pin, one obstruction over
                                                     M1 to M8, supply pins on M9
chip timing            chol_SS.lib, chol_TT.lib,     one timing model a corner, each written in a
                       chol_FF.lib                   session of its own
flat chip timing       chol.v, chol_SS.spef,         the final netlist without fill and taps, and its
                       chol_TT.spef, chol_FF.spef    extracted parasitics
block constraints      chol_func.sdc,                the block's own constraints by mode
                       chol_shift.sdc
GDS merge              chol.gds                      the final layout with fill
LVS                    chol.v, chol.gds              the netlist and layout of one database
=====================  ============================  ===============================================

The LEF and Liberty models committed under views/chol/ were built by ``make views`` at
commit df0ad60 from revision A's final database of that commit (committed at b26ed66).
The Liberty models changed with that database and the LEF did not, so it still holds the
M9 pins of the VDD band. Those under views/chol_eco/ were built by ``make views-eco`` at
commit c90ff85 from revision B's routed ECO of run eco_df0ad60 (committed at ca3e350), and
their LEF is unchanged as well. The same two builds wrote these checksums of the files
that are not committed.

==================  ================================================================
File                sha256
==================  ================================================================
chol.gds            ed90b5f32cc7ec437454767055c45a4cab926aa38b73bdbc84dc6c9c9753763a
chol.v              4b5bb58d405d6d37fd3a3d95e8c2ad1296c37bbc3aa8b245ad8df8493ec3d109
chol_SS.spef        f9ae4d0343e951cb311eb49a7351d08a21ccd6c9024582ae34392e399a23aed3
chol_TT.spef        f9ae4d0343e951cb311eb49a7351d08a21ccd6c9024582ae34392e399a23aed3
chol_FF.spef        f9ae4d0343e951cb311eb49a7351d08a21ccd6c9024582ae34392e399a23aed3
chol_eco.gds        0b6bc5cbc2453d30c9ba0c2bafe3e386767734658d8e25776e8257b7a500d672
chol_eco.v          7e15fdf844327882233160684826e259fc07dea95d1c6c6947c35d3fe8071f65
chol_eco_SS.spef    38ca1b2f27d835cee08af805a9506321bda67f4a3e3e936926b406551861201d
chol_eco_TT.spef    38ca1b2f27d835cee08af805a9506321bda67f4a3e3e936926b406551861201d
chol_eco_FF.spef    38ca1b2f27d835cee08af805a9506321bda67f4a3e3e936926b406551861201d
==================  ================================================================

No view is for hand-off until the block is signed off.

Use the SS model for setup, and the FF model for hold. The kit has one set of
extraction rules, so the three parasitics files hold one extraction and are identical.

The SRAM macros have no layout in the kit, so their cells in chol.gds are empty. You
must merge the macros' own layouts into those cells before you run DRC or LVS on the
chip. The macros' timing comes from a typical view only, which the block's constraints
derate by 10%, so every slack inside the block on a path to or from a macro pin is an
estimate. The port arcs pass through no macro.

The mode constraints find the mean clock arrival at the block's registers with the
helper of the sign-off command (``at_mean_arrival``), so they can be read only where
that command is installed. At chip level you time the ports with your own
constraints and the models.


Ports
=====

Every port is registered at the block edge, so a port path is the port register, one
cell level and the wire to the pin. ``m_axis_tready`` reaches its registers through one
gate, as the ready input of an output register slice does, and loads the output data
register through the enable of its clock gate. The outside delays are counted from the
mean clock arrival at the block's registers, and the inside budget is the period less
the outside delay and the 33 ps setup uncertainty. Minimum delays are 0. The block was
built for a driver of BUFx4_ASAP7_75t_L strength and a load of 10 fF at every port.

The pins are on M5 on the north edge and on M4 on the east and west edges. Each pin is
0.024 um wide and 0.084 um deep, and the places below are pin centres (run
full_2db17d8). Neighbouring pins of a group stand 0.624 um apart. The bits of a bus are
not in index order along the edge, so take each bit's place from the LEF.

=================  ====  =====  ==================================  ========================  ======================
Port               Dir   Width  Pins (side, layer, place in um)     Outside delay             Inside budget
=================  ====  =====  ==================================  ========================  ======================
clk                in    1      north, M5, x 133.64                 clock
s_axis_tdata       in    128    north, M5, x 41.92 to 123.04        500 ps                    578 ps
s_axis_tvalid      in    1      north, M5, x 56.27                  500 ps                    578 ps
s_axis_tlast       in    1      north, M5, x 118.67                 500 ps                    578 ps
s_axis_tready      out   1      north, M5, x 83.10                  500 ps                    578 ps
m_axis_tdata       out   128    north, M5, x 139.26 to 220.38       555 ps                    523 ps
m_axis_tvalid      out   1      north, M5, x 219.76                 555 ps                    523 ps
m_axis_tlast       out   1      north, M5, x 218.51                 555 ps                    523 ps
m_axis_tready      in    1      north, M5, x 219.13                 555 ps                    523 ps
done               out   1      east, M4, y 110.56                  445 ps                    633 ps
error              out   1      east, M4, y 109.93                  445 ps                    633 ps
rst_n              in    1      west, M4, y 161.72                  asynchronous              1,111 ps to the
                                                                                              synchronizer
scan_en            in    1      west, M4, y 169.21                  555 ps func, 5 ns shift   523 ps func,
                                                                                              4,967 ps shift
scan_in            in    8      west, M4, y 169.84 to 174.20        555 ps func, 5 ns shift   523 ps func,
                                                                                              4,967 ps shift
scan_out           out   8      west, M4, y 164.22 to 168.59        555 ps func, 5 ns shift   523 ps func,
                                                                                              4,967 ps shift
=================  ====  =====  ==================================  ========================  ======================

``scan_in[0]`` is the northernmost scan input and ``scan_out[0]`` the southernmost scan
output. The functional constraints hold ``scan_en`` at 0 by case analysis. In the shift
mode it is free, so setup and hold of its tree to every scan flop and clock gate are
timed against its 5 ns budget at SS and FF. In the shift mode the stream and status ports
keep their functional budgets.

The models' arcs at SS and FF are these, counted from the clock pin with the clock
propagated through the block's tree, at 10 fF of load on each output. The figures are
those of the 2 x 2 array's models (run full_cf5392d), whose ``m_axis_tready`` still
passed three logic levels, and have not been read again from the 2 x 1 models, whose
committed Liberty files are those of commit b26ed66.

============================  ==================  ==================  =====================
Ports                         Setup (SS)          Hold (FF)           Clock to output
============================  ==================  ==================  =====================
s_axis_tdata, tvalid, tlast   -137.8 to 7.5 ps    89.1 to 160.1 ps
m_axis_tready                 106.6 ps            144.8 ps
m_axis_tdata, tvalid, tlast                                           435.6 to 576.7 ps SS,
                                                                      297.3 to 359.8 ps FF
s_axis_tready                                                         572.9 ps SS, 378.9 FF
done, error                                                           500.9 ps SS, 318.0 FF
============================  ==================  ==================  =====================

A hold figure of 160 ps means that you must keep the input stable for 160 ps after the
clock edge at the block's clock pin. The neighbours' stream registers are clocked at
about the same time as the block's port registers, 227.1 ps on average after that edge
at FF (``make signoff-scripts`` at commit b26ed66), so the data that they launch changes
later than that.


Clock
=====

``clk`` is the only clock. It carries core_clk (1.111 ns) in the functional mode and
scan_clk (10 ns) in the scan shift mode, never both at once, and every register uses its
rising edge. The block has one tree from the pin, built of SLVT buffers, with its nets
on M4 to M7.

The insertion delay from the pin is at most 350 ps at SS to every register and every
macro clock pin. The port registers must be clocked between 320 ps and 350 ps at SS,
because the NoC and the feature tracker, which launch and capture the streams, are
clocked by trees built to 350 ps, and the port budgets assume that both sides of a port
are clocked at the same time. Your tree must therefore deliver the clock to the block's
``clk`` pin at the same time as to the clock pins of the NoC and the feature tracker,
and those blocks must keep their own stream registers at 350 ps. A port register clocked
150 ps early (200 ps) would see input data 150 ps late, cutting its 578 ps input budget
to 428 ps, and on an output it would take 150 ps from the neighbour's hold margin.

=============================  ==================  ==================  ==================
Sinks                          SS                  TT                  FF
=============================  ==================  ==================  ==================
flops                          268.6 to 348.1 ps,  212.5 to 276.2 ps,  181.1 to 243.0 ps,
                               307.7 ps mean       240.6 ps mean       206.8 ps mean
39 macro clock pins            228.8 to 320.6 ps   179.2 to 250.8 ps   153.9 to 215.4 ps
port registers                 324.1 to 345.9 ps,  263.7 ps mean       227.1 ps mean
                               335.8 ps mean
=============================  ==================  ==================  ==================

The figures are from the extracted wires of revision A's final database in the
functional mode, measured by scripts/check_insertion_delay.tcl and
scripts/check_port_registers.tcl (``make signoff-scripts`` at commit b26ed66, on the
final database of the flow at commit df0ad60).

The insertion delay meets its cap: the latest sink is bank 10's write data register
``u_bank_crossbar.g_bank[10].u_sram.wr_data[43]`` at 348.1 ps at SS, in both modes, 1.9 ps
under the 350 ps cap. The write registers of banks 0, 1, 2 and 10 and the diagonal unit's
strip registers are the latest sinks; their clock gates are the super-low threshold
voltage variant of the tree's gate cell for that reason, as described below. On the
database before this one (run fix_d0e8636) the latest sink was 377.3 ps, at bank 0's read
enable register, and 270 other sinks lay above 350 ps. The clock slew was at most 40.4 ps
at TT on that database; on this one the clocks check of run signoff_c90ff85 reads 35.1 ps
at TT, within the 60 ps limit.

All 265 port registers lie inside the 320 to 350 ps window, at 324.1 to 345.9 ps at SS
with a mean of 335.8 ps, which is 14.2 ps earlier than the neighbours' 350 ps
(``make signoff-scripts`` at commit b26ed66). The sign-off run's port skew check passes
as well, with none of its 281 port registers over (run signoff_c90ff85). The post-route
stage puts BUFx8 delay buffers (``clkport_``) in front of the port registers that arrive
below its window, judged on the same midpoint arrival as the check, and added 13 of them
in run post_cf27e07. Before that stage 12 ``m_axis_tdata`` registers lay at 317.4 to
318.1 ps (run signoff_ca43a0a).

Three groups of cells inside the block take their clock off the balanced tree on
purpose, and you will see them in the netlist. The post-route stage makes them
(flow/clock_adjust.tcl, run post_cf27e07).

==============================================  ============================================  ==========================
Cells                                           Clock                                         Arrival at SS
==============================================  ============================================  ==========================
22 clock gates: the write gates of banks 0, 1,  ``ICGx2_ASAP7_75t_SL`` in place of            latest sink 348.1 ps
2 and 10, the read gates of banks 8, 10, 11     ``ICGx2_ASAP7_75t_L``, same place and wires   (bank 10's write data)
and 14, 13 strip gates of the diagonal unit
and the stream input's port gate
the lanes' adders under                         22 BUFx8 steps (``clklane_``) between 20      400 delayed sinks at
``u_scatter.u_lane_gate``                       leaf buffers and their registers, one or      320.3 to 339.6 ps, the
                                                two a leaf                                    other 684 at 293.0 to
                                                                                              333.0 ps
``u_bank_crossbar.g_bank[*].u_sram.rd_en``      one BUFx8 delay step (``clkcapture_``) in     321.7 to 337.7 ps at banks
                                                front of the read enable registers of         5 to 15, 310.0 to 318.7 ps
                                                banks 5 to 15, 11 buffers in all              at banks 0 to 4
==============================================  ============================================  ==========================

The arrivals are midpoints of early and late arrival, read on the final database of the
flow at commit df0ad60. The crossbar's return registers launch the block's worst setup
paths, through the bank decode and the scatter's operand select into the lanes' adders;
they stay on their leaves (311.0 to 318.7 ps), and the lanes' adder leaves that capture
those paths are clocked late instead. The read enable registers capture revision B's
longer issue paths from the bank arbiter, so those with less than 140 ps of setup slack
are clocked late. With both, revision A's issue paths to the read enable registers keep
132.0 ps of setup slack at least (bank 15), and revision B meets setup. The late write and
strip gates are the super-low variant so that their registers stay under the insertion
delay cap. The block's slacks rest on this skew, so if you time the chip flat with
chol.v, or repair clocks at chip level, leave these cells as they are.

The database before this one (run fix_d0e8636) clocked the return registers through a
buffer of their own that tapped the tree's trunk net ``clknet_2_0_0_clk_regs``; the net's
new route made the rest of its subtree up to 21 ps later and took the insertion delay to
377.3 ps, so that adjustment is gone.

Each model gives the insertion delay as clock tree path arcs on ``clk``, 209.2 to
357.5 ps at SS in the 2 x 2 array (run full_cf5392d), for your tree builder to balance
against. Time the chip with propagated clocks. With an ideal clock, OpenSTA counts the
model's clock tree path into the ideal latency, and a clock-to-output arc then reads
about 325 ps shorter at SS.


Reset
=====

``rst_n`` is asynchronous and active low. It enters a two-stage synchronizer and a
two-stage reset pipeline, and every control, valid and state register takes the result
as a synchronous reset. Its path to the synchronizer is bounded to one period.

* You can assert ``rst_n`` at any time, with ``clk`` running at core_clk.
* You must hold it low for at least 8 rising edges of ``clk``. One edge can be lost
  when ``rst_n`` falls close to it, and the other seven cover the seven cycles that an
  update takes from issue to its bank write, so that no write lands after the release.
* The ports see the reset at most six rising edges after ``rst_n`` falls.
* The release is synchronized, so you can take ``rst_n`` high at any time after the
  minimum length.

=====================================  ===================================================
Port                                   In reset and in the bank clear after it
=====================================  ===================================================
s_axis_tready                          0, so no beat is accepted
m_axis_tvalid                          0, so no beat is offered; a factor packet cut by
                                       the reset ends without ``m_axis_tlast``
m_axis_tdata, m_axis_tlast             not valid, since ``m_axis_tvalid`` is 0
done, error                            0
s_axis_* inputs, m_axis_tready         ignored
scan_out                               the last flop of each chain, which is functional
                                       state and may change
=====================================  ===================================================

After the release the block clears its sixteen panel banks in 128 cycles and only then
raises ``s_axis_tready``. A reset at any time leaves the ports in the same state as a
reset from power-up. The descriptor table, the index map and the update buffers keep
their contents through a reset, and every job writes them before it reads them.


Scan
====

Full scan uses eight chains. Every flop except the two of the reset synchronizer is an
SDFH scan flop, and every clock gate is an ICG cell whose test enable is ``scan_en``, so
every flop shifts. ``scan_en`` is active high. Hold it at 1 while you shift at scan_clk
(10 ns), and at 0 in the functional mode, where the chains still load from ``scan_in``
and drive ``scan_out`` and those ports are timed against core_clk.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains were stitched by
location at global placement, chain 0 in the southernmost band of the die and chain 7
in the northernmost, and reordered after the clock tree to visit the flops leaf by leaf.
The order of the flops is therefore that of the final netlist, and
scripts/scan_shift_sim/chains.tcl traces it there.

Every chain holds 1,783 flops (``make signoff-scripts`` at commit b26ed66). The scan
flops have an inverting output only, and each QN drives the next SI pin, so every flop
inverts. A chain of odd length returns the complement of what you shifted in, and all
eight chains of revision A do. In revision B the ECO stitches its three new flops into
one chain, which is then three flops longer and does not invert.

The scan shift simulation (scripts/scan_shift_sim) shifts random bits through all eight
chains of the final netlist with ``rst_n`` held low, and passes (SCAN SHIFT PASS) on
revision A's final netlist (``make signoff-scripts`` at commit b26ed66) and on revision
B's, whose chain 5 holds 1,786 flops (``make signoff-scripts-eco`` at commit c90ff85).
The four-state reset simulation converts each revision's RTL to plain Verilog and
simulates it, and no netlist is read. It passes on both with no unknown control output
in 602 cycles (XCHECK PASS, tests/xcheck/run.sh at commit 2c3579d). The capture cycle
is timed only as the functional mode, and no ATPG patterns or test protocol file come
with the block.


Power
=====

VDD and VSS are the only supplies. In the LEF they are the M9 straps of the block's
mesh, which run north to south, 2.0 um wide with a strap of each rail every 6.25 um, VDD
and VSS interleaved (41 VDD and 42 VSS straps, run full_0ffd6c0). Over the upper bank
row, from y 137.535 um to the top of the mesh, 20 of the VSS straps carry VDD instead
(flow/grid_band.tcl at the finish stage), so that VDD has 12 straps and VSS 4 in every
50 um there. This VDD band is there because the nearest VDD bumps lie about 25 um
further from that row than the VSS bumps. The M8 straps under the M9 straps run east to
west at the same width and pitch. M8 and M9 carry only power, and every signal of the
block is routed on M1 to M7, as the outline check finds on the final database
(``make signoff-scripts`` at commit b26ed66). Thin M5, M6 and M7 straps bring the supply
down to the cells, and every macro has M5, M6 and M7 straps of its own with via stacks to
its M4 rails. The Liberty models give VDD and VSS as supply pins, VDD at 0.63 V (SS),
0.70 V (TT) and 0.77 V (FF).

The block's grid assumes that the chip feeds each rail from bumps 50 um apart, VDD and
VSS interleaved, each bump reaching the M9 straps under its 16 um pad. Every bump lands
on a strap of its own rail, since eight strap pairs span the 50 um pitch. The VDD band
leaves the straps under the bump columns on their own rails, so the bump points are the
same with and without it. The sign-off configuration takes those points as the power
sources (signoff/chol_bumps.toml, written by ``make bumps``). A bump pitch above about
60 um would break the limit over the panel banks, an estimate that rests on the stated
macro powers.

The block's own static drop must be at most 3% of the supply per rail at the typical
corner, counted from those feed points. The drop in the package, the bumps and the
chip's grid above the M9 straps is not in that figure. It adds to the block's, so the
chip must budget it out of whatever its supply tolerance leaves after the block's 3%.

=================================  ======================================================
Figure                             Value
=================================  ======================================================
block power                        186.2 mW on the workload at TT (run signoff_c90ff85)
macro power, as the drop assumes   3 mW per panel bank, 4 mW per update buffer, 1 mW for
                                   each other macro, 67 mW in all
static drop                        2.83% (19.8 mV) on VDD and 1.86% on VSS with the VDD
                                   band (run signoff_c90ff85), and 3.08% on VDD without
                                   the band (run signoff_ca43a0a and earlier)
=================================  ======================================================


Timing models
=============

Each model is written by OpenSTA's ``write_timing_model`` on the final database with
its extracted parasitics, one corner a session, from the functional constraints without
their port drivers. The writer leaves the port delays, port loads, uncertainty and
derates out, so your own apply at chip level. The models carry no power tables.

You should know three properties of the models before you rely on them.

* The clock-to-output arcs hold the late path only. In the 2 x 2 array's models (run
  full_cf5392d), the early path to an output is up to 14.8 ps shorter at FF (22.4 ps at
  SS), where two registers of a skid buffer reach one port, so a hold check at chip
  level on a path from the block's outputs is that much optimistic.
* The writer adds your load to an output through the output buffer's table as a lumped
  capacitance and leaves out the resistance of the port wire, so the views stage times
  each output again at every load of its clock-to-output table on the extracted port net
  and writes those delays into the table. The slew tables stay as the writer gave them.
  On the final database all 1,056 arcs agree with the block's own timing within 1 ps or
  1% at SS, TT and FF. The largest difference is +2.13 ps, on the clock-to-output arc of
  ``m_axis_tdata[0]`` at 40 fF, which is within 1% (``make signoff-scripts`` at commit
  b26ed66).
* The models read only the functional mode, with ``scan_en`` at 0.

``make check-views`` (and ``make check-views-eco``) compares every stream and status
arc of each model with the block's own timing on the netlist and parasitics of the
same corner, within 1 ps or 1%, and ``make signoff-scripts`` runs it for revision A. If
you need the early paths or the exact routed port nets, time the chip flat with
chol.v and the parasitics.


Revision B
==========

Revision B (``chol_eco``) differs from revision A only in the bank arbiter, where a lane
that loses a bank conflict stalls alone and takes priority in the next cycle. The ECO is
made on revision A's routed database, and the outline, pins, macros, power grid and clock
tree are frozen, so the LEF, the pins and the power grid above hold for both. Revision
B's insertion delay reads 348.0 ps at SS against revision A's 348.1 ps, its port
registers all lie inside their window, and its static drop is 2.83% on VDD and 1.86% on
VSS at 186.2 mW, as revision A's (``make signoff-scripts-eco`` at commit c90ff85 and run
signoff_eco_ca3e350). The ports behave the same and return the same words. Only the
number of cycles that a bank conflict costs changes, and the workload takes 19,632 cycles
x 2 PEs = 39,264 in revision B (run signoff_eco_ca3e350). The netlist's top module and
the models' cell are named ``chol`` in both revisions, so you swap the files, not the
instance.

Revision B's views are built by ``make views-eco`` from the ECO's final database, and
the LEF and Liberty under views/chol_eco/ are now those of run eco_df0ad60. That run is
``make eco`` at commit df0ad60 on revision A's final database. Its three new pointer
flops join the clock leaf ``clknet_leaf_5_clk_regs``, which then has 23 sinks, so no
clock cell is added. They are stitched into chain 5 between ``u_bank_arbiter.issued[2]``
and ``issued[3]``, which then holds 1,786 flops. The arbiter's cones match revision B's
RTL on 4,096 patterns at 529 end points and in the Yosys proof. The ECO removes 15,134
fill cells around the new cells, and its incremental route takes 913 nets, the 591 that
changed and every scan enable net, to zero markers in seven passes.

=================================  ======================================================
Figure                             Run eco_df0ad60
=================================  ======================================================
cells added                        338, three of them pointer flops
revision A cells removed           140
cells moved                        0
new logic, setup and hold          +46.6 and +25.9 ps on the routed block
block, setup at SS and hold at FF  +31.0 and +4.2 ps
=================================  ======================================================

The new logic gains 37.6 ps against the ECO on the database before (run eco_1a00feb),
since revision A's issue paths to the read enable registers now keep 132.0 ps of setup
slack at least.

Revision B's sign-off run, run signoff_eco_ca3e350 on signoff/chol_eco.toml at commit
ca3e350 with the views committed at that commit, ends in SIGNOFF PASS with 30 checks
passing. The frozen check passes 10 of 10 items and finds no change of ports, pins, pin
order, outline, M8 and M9, the clock tree or the placement outside its exceptions. The
ECO goal reads 338 changed cells against 400. Setup is +31.0 ps at SS and hold +5.0 ps at
FF, and routing, DRC, LVS, ir, rtl, equiv and gatesim pass among the others.

The project's own checks on revision B (``make signoff-scripts-eco`` at commit c90ff85)
pass the insertion delay (348.0 ps at SS in both modes), the port registers (0 of 265
outside 320 to 350 ps), the SLVT share (3,339 of 107,343 cells, 3.1%), the outline, the
timing models at SS, TT and FF, the scan shift, in which chain 5 holds 1,786 flops, and
the four-state reset on revision B's RTL. The outline check reads revision A's floorplan
report, since revision B keeps revision A's floorplan (commit a4bad0f).


Misses
======

No sign-off item and no own check misses in either revision: the sign-off configuration's
pending list is empty. The proof that mutant 91 of the stream input changes no output now
passes in seconds (runs/rtl_bench_mutants.rst). The bank
unit testbench checks each revision against its own issue order, the same-word holds at
distances 1 and 2 are reached from the ports in both revisions, and each surviving mutant
is settled by a unit case or a proof, so those are no longer misses.

The insertion delay, setup, the port registers' clock and revision B's new logic are no
longer misses. Revision A's latest sink reads 348.1 ps at SS (``make signoff-scripts`` at
commit b26ed66), where the database before read 377.3 ps (run fix_d0e8636). Revision A
meets setup by 31.1 ps at SS and hold by 4.5 ps at FF and 21.5 ps at SS (run
signoff_c90ff85). Its worst setup path runs from ``u_diag.operand_slot[1]`` to
``u_diag.fma_a[6]``; the return registers' paths into the lanes' adders, -121.6 ps on the
detailed routes, meet setup through the lanes' delayed leaves (run post_cf27e07). The port
registers' clock passes with 0 of 265 outside 320 to 350 ps. Revision B's new logic meets
setup by 46.6 ps and hold by 25.9 ps on the routed block (run eco_df0ad60), and revision
B's sign-off run ends in SIGNOFF PASS (run signoff_eco_ca3e350).

In run signoff_c90ff85 no pin misses a slew or capacitance limit, the clock slew is
35.1 ps at TT, the static drop is 2.83% on VDD, routing has zero violations, DRC is clean
in the judged rules, LVS is clean, and the rtl, equiv and gatesim checks pass. The own
checks at commit b26ed66 pass the SLVT share (3,340 of 107,145 cells, 3.1%), the outline,
the timing models, the scan shift, the four-state reset and the revision B room, with the
arbiter's region at 44.5% against a mean of 45.1%.

What remains open:

============================  ==================================================  ====================  ==========================================
Item                          Miss                                                Run                   Reason
============================  ==================================================  ====================  ==========================================
release 1.0                   not made                                            release_f82418b,      both ``signoff run ... --release`` runs
                                                                                  release_eco_0fe9078,  pass (SIGNOFF PASS, release bars
                                                                                  clean_256e463         applied); ``make signoff`` from a clean
                                                                                                        checkout differed from placement on
                                                                                                        and fails rebuilt, electrical and
                                                                                                        clocks at sign-off, so it did not
                                                                                                        rebuild the signed-off databases
hand-off views                no view is for hand-off                             no run                a view is for hand-off only once
                                                                                                        release 1.0 is made
insertion delay margin        1.9 ps under the cap at bank 10's write data        commit b26ed66,       its clock gate is already the
                              register (348.1 ps, 348.0 ps in revision B)         make signoff-scripts  super-low threshold voltage variant
============================  ==================================================  ====================  ==========================================
