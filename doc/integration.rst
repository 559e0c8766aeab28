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

The block is not signed off, and the misses are listed at the end. Every figure that
comes from the layout names its run. Run full_2db17d8 is the latest full pass of the
2 x 1 block, with the leaf buffer at the macro clock pins, and its detailed routing
converged to zero markers. Revision A's final database is made by the flow at commit
6af0e63 from those detailed routes. The post-route repair (run post_0774d02) adds 264
cells, resizes or moves 31 and swaps the Vt of 45, and its incremental route ends at
zero markers. The finish stage then gives the flops of the widened register arrays their
RTL names again and puts a VDD band on M9 over the upper bank row. The sign-off run on
that database, run signoff_ff2c954, ended in SIGNOFF FAIL with 27 checks passing. Its ir
check failed only on a pending row that no longer applied, which was removed after the
run, so the setup slack is the one check left open. Run full_0ffd6c0 is the full pass
before run full_2db17d8, whose macro clock buffers were BUFx4. Where no 2 x 1 run has
measured a figure, the figure of the 2 x 2 array's last full pass (run full_cf5392d, die
281.34 x 189.00 um) is given and marked as such. All of these figures will change with
the next pass.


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

The LEF and Liberty models committed under views/chol/ were built by ``make views`` from
revision A's final database of commit 6af0e63 (commit ff2c954), so the Liberty models
hold the port buffers of the post-route repair and the LEF holds the M9 pins of the VDD
band. Those under views/chol_eco/ were built by ``make views-eco`` from revision B's
routed ECO of run eco_6af0e63 (commit 534b8a2). The same two builds wrote these
checksums of the files that are not committed.

==================  ================================================================
File                sha256
==================  ================================================================
chol.gds            135966778414d1fe1e1452c24b5c911829f21c18908b76671c7fedb6ab3cbd40
chol.v              27715b8f0121aaf446591e7d6ab17f53a02d9ff5e284bfbbdf8e9e44c0897789
chol_SS.spef        8c35993836db9fb1ae3154fffe74f61a650469e6cb1c68d85eb21a8293315fa4
chol_TT.spef        8c35993836db9fb1ae3154fffe74f61a650469e6cb1c68d85eb21a8293315fa4
chol_FF.spef        8c35993836db9fb1ae3154fffe74f61a650469e6cb1c68d85eb21a8293315fa4
chol_eco.gds        b3a50e39e9c2c2aeb15876541651e84d2dc1e7f007439bfaaa95468d798d9279
chol_eco.v          b988fd4cdda25d470c1fb66343cdadecfcd8df7e1dfbff3eb0f2739c31f8aa82
chol_eco_SS.spef    5db4a7c0005b708746a4c94bc986c487f2078e50602243b9c3d5e3412b0d3791
chol_eco_TT.spef    5db4a7c0005b708746a4c94bc986c487f2078e50602243b9c3d5e3412b0d3791
chol_eco_FF.spef    5db4a7c0005b708746a4c94bc986c487f2078e50602243b9c3d5e3412b0d3791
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
output. The constraints also hold ``scan_en`` at 0 in the functional mode and at 1 in the
shift mode by case analysis. In the shift mode the stream and status ports keep their
functional budgets.

The models' arcs at SS and FF are these, counted from the clock pin with the clock
propagated through the block's tree, at 10 fF of load on each output. The figures are
those of the 2 x 2 array's models (run full_cf5392d), whose ``m_axis_tready`` still
passed three logic levels, and have not been read again from the models of run
full_2db17d8.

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
about the same time as the block's port registers, 223.5 ps on average after that edge
at FF (run signoff_ca43a0a), so the data that they launch changes later than that.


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
flops                          268.9 to 353.4 ps,  212.7 to 276.5 ps,  181.1 to 243.4 ps,
                               307.3 ps mean       240.3 ps mean       206.5 ps mean
39 macro clock pins            228.8 to 321.1 ps   179.2 to 251.2 ps   153.8 to 215.9 ps
port registers                 317.4 to 342.8 ps,  259.9 ps mean       223.5 ps mean
                               331.6 ps mean
=============================  ==================  ==================  ==================

The figures are from the extracted wires of revision A's final database in the
functional mode, measured by scripts/check_insertion_delay.tcl and
scripts/check_port_registers.tcl in run signoff_ca43a0a. That run saw the layout before
the VDD band, which changes only M9 and V8, where no clock net runs. The insertion delay
reaches 353.4 ps at SS at bank 10's write data registers
(``u_bank_crossbar.g_bank[10].u_sram.wr_data[43]``), 3.4 ps over the 350 ps cap, in both
modes. It was 352.7 ps on the detailed routes before the post-route repair (run
full_2db17d8) and 332.4 ps in run full_0ffd6c0. The clock slew is within the 60 ps limit
by the clocks check of run signoff_ff2c954, and it was at most 36.6 ps in run
signoff_2db17d8.

In run signoff_ca43a0a 12 of the 265 port registers are clocked below the 320 ps window,
at 317.4 to 318.1 ps, and all of them are ``m_axis_tdata`` registers. The global routes
read the clock about 35 ps later than extraction, so the route stage judged the window
on the global routes less 35 ps (commit ec53711).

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

Every chain holds 1,783 flops (run signoff_ca43a0a). The scan flops have an inverting
output only, and each QN drives the next SI pin, so every flop inverts. A chain of odd
length returns the complement of what you shifted in, and all eight chains of revision
A do. In revision B the ECO stitches its three new flops into one chain, which is then
three flops longer and does not invert.

The scan shift simulation (scripts/scan_shift_sim) shifts random bits through all eight
chains of the final netlist with ``rst_n`` held low, and passes on revision A's final
netlist (run signoff_ca43a0a) and revision B's (SCAN SHIFT PASS). The four-state reset simulation passes on the same
netlist, with no unknown control output in 602 cycles (XCHECK PASS). The capture cycle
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
block is routed on M1 to M7, as the outline check found in run full_2db17d8. Thin M5, M6
and M7 straps bring the supply down to the cells, and every macro has M5, M6 and M7
straps of its own with via stacks to its M4 rails. The Liberty models give VDD and VSS
as supply pins, VDD at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).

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
block power                        186.1 mW on the workload at TT (run signoff_ff2c954)
macro power, as the drop assumes   3 mW per panel bank, 4 mW per update buffer, 1 mW for
                                   each other macro, 67 mW in all
static drop                        2.82% (19.7 mV) on VDD and 1.83% on VSS with the VDD
                                   band (run signoff_ff2c954), and 3.08% on VDD without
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
  On the post-route database the models agree with the block's own timing within 2.14 ps
  at SS, 2.00 ps at TT and 1.94 ps at FF over all 1,056 arcs, each within 1% (run
  signoff_ca43a0a, before the VDD band, which changes no timing).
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
made on revision A's routed database, and the outline, pins, macros, power grid and
clock tree are frozen, so the LEF, the pins and the power grid above hold for both.
Revision B's clock figures lie within 0.3 ps of revision A's by its own checks below,
and its static drop passes the 3% limit (run signoff_eco_534b8a2). The ports behave the
same and return the same words. Only the number of cycles that a bank conflict costs
changes. The netlist's top module and the models' cell are named ``chol`` in both
revisions, so you swap the files, not the instance.

Revision B's views are built by ``make views-eco`` from the ECO's final database, and
the LEF and Liberty under views/chol_eco/ are now those of run eco_6af0e63. That run is
``make eco`` at commit 6af0e63 on revision A's final database. Its three new pointer
flops join the clock leaf ``clknet_leaf_5_clk_regs``, so no clock cell is added, and
they are stitched into chain 5 between ``u_bank_arbiter.issued[2]`` and ``issued[3]``,
which then holds 1,786 flops. The arbiter's cones match revision B's RTL on 4,096
patterns at 529 end points and in the Yosys proof. The ECO removes 15,131 fill cells
around the new cells, and its incremental route takes 912 nets, the 590 that changed and
every scan enable net, to zero markers in six passes.

=================================  ======================================================
Figure                             Run eco_6af0e63
=================================  ======================================================
cells added                        338, three of them pointer flops
revision A cells removed           140
cells moved                        0
new logic, setup and hold          -21.5 and +25.6 ps on the routed block
block, setup at SS and hold at FF  -73.0 and +3.6 ps
=================================  ======================================================

The new logic's worst setup path runs from ``lane_read_enable`` to bank 7's read enable
(``u_bank_crossbar.g_bank[7].u_sram.rd_en``). The block's worst path is revision A's,
from the crossbar's return register to a scatter lane's adder input.

Revision B's sign-off run, run signoff_eco_534b8a2 on signoff/chol_eco.toml at commit
534b8a2, ended in SIGNOFF FAIL with 29 checks passing and slack failing. The frozen
check passes 10 of 10 items, and routing, DRC, LVS, ir, electrical, equiv, gatesim and
rebuilt pass among the others. Slack fails on setup at -73.0 ps at SS, with 20 of 31,693
endpoints missing and a TNS of -0.31 ns.

The project's own checks on revision B (``make signoff-scripts-eco`` at commit a9fa694)
pass the SLVT share (3,196 of 107,166 cells, 3.0%), the timing models at SS, TT and FF,
the scan shift, in which chain 5 holds 1,786 flops, and the four-state reset on revision
B's RTL. The insertion delay (353.5 ps at SS) and the port registers (12 of 265 below
320 ps) fail as in revision A. The outline check first failed, because it looked for a
floorplan report in revision B's build, and revision B has none since it keeps revision
A's floorplan. Commit a4bad0f makes the check read revision A's report, and there it
passes.


Misses
======

Revision A's layout misses below stand in the sign-off configuration's pending list, and
the mutant proof stands in the README's open items. The pending list holds no row for
revision B, so its sign-off run reports its misses as failures, and that run, run
signoff_eco_534b8a2, fails on slack alone. The bank unit testbench now checks each
revision against its own issue order, the same-word holds at distances 1 and 2 are
reached from the ports in both revisions, and each surviving mutant is settled by a unit
case or a proof, so those are no longer misses.

Hold, slew and capacitance, the static drop, the rtl check, routing, DRC and LVS pass
now on revision A's final database with its post-route repair, by the sign-off run
signoff_ff2c954, and are no longer misses. In that run hold is met at every corner, by
3.6 ps at FF, 11.9 ps at TT and 21.3 ps at SS, no pin misses a slew or capacitance
limit, the static drop is 2.82% on VDD, routing has zero violations, DRC is clean in the
judged rules and LVS is clean. Its rtl check passes on 46,037 compare points, three of
which rest on 20,000 random cycles (bits 4, 39 and 74 of ``u_array.cursor_group``). The
clock slew passes within 60 ps in the same run, and the revision B room passes with the
arbiter's region at 44.4% against a mean of 45.0% (run signoff_ca43a0a).

======================  ==================================================  ====================  ==========================================
Item                    Miss                                                Run                   Reason
======================  ==================================================  ====================  ==========================================
setup, revision A       -72.0 ps at SS, 18 of 31,687 endpoints, TNS         signoff_ff2c954       the read data pass a chain of six AO221
                        -0.29 ns, from the crossbar's return register                             gates (297 ps) in the scatter's operand
                        ``u_bank_crossbar.return_bank_d`` to 17 adder                             select. The launch clock arrives at
                        inputs of the scatter lanes and to                                        338.1 ps through the ungated trunk and its
                        ``u_diag.fma_b[12]``                                                      six delay buffers, the capture clock at
                                                                                                  283.9 ps through the lane's clock gate,
                                                                                                  and the two part at the clock port, so no
                                                                                                  common path is credited.
setup, revision B       -73.0 ps at SS, 20 of 31,693 endpoints, TNS         signoff_eco_534b8a2,  the ECO leaves the crossbar and the
                        -0.31 ns, on revision A's worst path. The new       eco_6af0e63           scatter as they are, and revision B
                        logic reaches -21.5 ps from ``lane_read_enable``                          lengthens the issue path through the
                        to bank 7's read enable                                                   arbiter to the bank read enables
                        ``u_bank_crossbar.g_bank[7].u_sram.rd_en``
insertion delay         353.4 ps at SS at bank 10's write data registers,   signoff_ca43a0a,      the latest leaf lies in a gated branch of
                        against at most 350 ps, in both modes. Revision B   commit a9fa694,       the panel banks' write registers and
                        reaches 353.5 ps at the same registers.             make                  follows the placement (419.0 ps on
                                                                            signoff-scripts-eco   placement estimates). It was 352.7 ps
                                                                                                  before the post-route repair (run
                                                                                                  full_2db17d8).
port registers' clock   12 of 265 below 320 ps at SS, 317.4 to 318.1 ps,    signoff_ca43a0a,      the route stage's window, judged on the
                        all ``m_axis_tdata`` registers. Revision B has      commit a9fa694,       global routes less 35 ps (commit ec53711),
                        12 of 265 at 317.3 to 318.0 ps.                     make                  left 24 below 320 ps (run full_2db17d8),
                                                                            signoff-scripts-eco   and 12 remain after the post-route repair
mutant proof            the proof that mutant 91 changes no output passed   commit abe9bee,       pdr timing out on its frames, so each
                        in 542 s, and was undecided after 2 h 34 min in     then                  proof now stops at one hour, and a
                        a later run on a loaded machine                     tests/mutants/        time-out counts as a failure
                                                                            run.sh
======================  ==================================================  ====================  ==========================================
