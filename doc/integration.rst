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

The layouts and figures in these notes are of the current RTL (commit 2c3579d and later),
built in a fresh clone (run clean_2c3579d, runs/clean_2c3579d.rst) and rebuilt from an
empty build folder with the same figures (run clean_8073170, runs/clean_8073170.rst).
Revision A's final database is that of the flow of commit 5f366a0, whose slew repair stage
mends two slew misses of the database before it; revision B is the ECO of the rebuilt
revision A.
The post-route stage makes four kinds of clock adjustment inside the block, which the
clock section describes, and repairs setup on the extracted wires; a second repair on its
routes mends setup and hold without changing the tree, and the incremental routes end at
zero markers. The finish stage then gives the flops of the widened register arrays their
RTL names again and puts a VDD band on M9 over the upper bank row. Revision A's final
block holds 108,981 cells on 14,998 um2, 7,404 of them hold buffers, with 23.6 ps of setup
slack at SS and 2.9 ps of hold slack at FF (run signoff_5f366a0). The state of sign-off is
given under Misses, and no view is for hand-off until both revisions are signed off. Where
no 2 x 1 run has measured a figure, the figure of the 2 x 2 array's last full pass (run
full_cf5392d, die 281.34 x 189.00 um) is given and marked as such.


Views
=====

``make views`` builds the hand-off views of revision A from its final database into
build/chol/views/, and ``make views-eco`` builds those of revision B into
build/chol_eco/views/. The LEF abstract and the Liberty models are also committed under
views/chol/ and views/chol_eco/. The first line of each committed file names the make
target and the scripts that wrote it, and the sign-off run compares the committed files
with the views just built. GDS, netlist and parasitics are not committed. Their sha256
checksums are written to build/chol/views/chol.sha256
(build/chol_eco/views/chol_eco.sha256 for revision B), and build/chol/views/views.txt
lists every view with its size and digest.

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

The LEF and Liberty models committed under views/chol/ were built by ``make views`` in run
clean_2c3579d from revision A's final database of that run, and ``make views`` on the
same layout rebuilt from an empty build folder (run clean_8073170) gave them again byte for
byte. Against the views of the RTL before commit 2c3579d, the LEF's pins are unchanged and
only the lower edge of its obstructions moved (0.181 um to 0.103 um). The LEF and Liberty
models under views/chol_eco/ were built by ``make views-eco`` from revision B's final
database, made by ``make eco`` on that rebuilt revision A. The checksums below of the files
that are not committed are those of run clean_8073170's builds. The GDS and parasitics
files carry the time they were written (the GDS dates and the SPEF's ``*DATE`` line), so
another build of the same layout gives other checksums for them.

==================  ================================================================
File                sha256
==================  ================================================================
chol.gds            780eb66dfd5d85c10394a6820830d88670a3f8fb0f8f9e5c0237dfdd2da0d457
chol.v              9c3e80136da3f49c19ea75c1e0fb840c32b063e40e1ff8bb984666e57335da31
chol_SS.spef        a06a01e6c4e6cdac62e596621c83a779780839c848541d2254be938d80fbc2ec
chol_TT.spef        a06a01e6c4e6cdac62e596621c83a779780839c848541d2254be938d80fbc2ec
chol_FF.spef        a06a01e6c4e6cdac62e596621c83a779780839c848541d2254be938d80fbc2ec
chol_eco.gds        b23da2731c3bcb79b71a0fc32fa943dc4c3d87250801ce3260a5238924f7b09a
chol_eco.v          4d85b08fc2a030d2ecc0ac83a7dae2708c20d2990c086113c8d57f75574b6087
chol_eco_SS.spef    a07fccedebf5d290a57086bc69605e3a549ded665aa553ca08ce7e5112ad45e0
chol_eco_TT.spef    a07fccedebf5d290a57086bc69605e3a549ded665aa553ca08ce7e5112ad45e0
chol_eco_FF.spef    a07fccedebf5d290a57086bc69605e3a549ded665aa553ca08ce7e5112ad45e0
==================  ================================================================

No view is for hand-off until the block is signed off by a clean ``make signoff`` and
release 1.0 is made.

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

Every stream and status port is registered at the block edge. Between the pin and its
register, ``s_axis_tdata``, ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
``m_axis_tlast``, ``done`` and ``error`` pass only buffers and inverters. Three inputs
also pass logic. ``s_axis_tvalid`` and ``s_axis_tlast`` reach the ``s_axis_tready``
register through six and five logic levels, because that register goes low at the edge
after a beat with ``tlast``; ``s_axis_tvalid`` also reaches the input port register.
``m_axis_tready`` reaches its four registers through up to three logic levels, and loads
the output data register through the enable of its clock gate. These depths are those
that scripts/check_port_registers.tcl reports on the routed database of run
clean_2c3579d. Every port path is timed against its budget at sign-off. The outside
delays are counted from the mean clock arrival at the block's registers, and the inside
budget is the period less the outside delay and the 33 ps setup uncertainty. Minimum
delays are 0. The block was built for a driver of BUFx4_ASAP7_75t_L strength and a load
of 10 fF at every port.

The pins are on M5 on the north edge and on M4 on the east and west edges. Each pin is
0.024 um wide and 0.084 um deep, and the places below are pin centres (run
full_2db17d8; the LEF of run clean_2c3579d has the same pins). Neighbouring pins of a
group stand 0.624 um apart. The bits of a bus are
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
those of the 2 x 2 array's models (run full_cf5392d) and have not been read again from
the committed 2 x 1 models, so take the arcs themselves from the Liberty files.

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
clock edge at the block's clock pin. The neighbours' stream registers are clocked at about
the same time as the block's port registers, 228.6 ps on average after that edge at FF
(``make signoff-scripts`` on revision A's final database of run clean_2c3579d, flow of
commit 5f366a0), so the data that they launch changes later than that.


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

=====================  ============================  ============================  ============================
Sinks, ps at           SS                            TT                            FF
=====================  ============================  ============================  ============================
14,266 flops           270.9 to 345.1, mean 302.4    214.5 to 274.9, mean 238.8    184.4 to 242.1, mean 206.9
39 macro clock pins    216.1 to 331.0                169.8 to 280.8                146.3 to 255.6
265 port registers     326.5 to 343.2, mean 332.6    mean 263.6                    mean 228.6
=====================  ============================  ============================  ============================

The figures are from the extracted wires of revision A's final database in the functional
mode, measured by scripts/check_insertion_delay.tcl and scripts/check_port_registers.tcl
(``make signoff-scripts`` on revision A's final database of run clean_2c3579d, flow of
commit 5f366a0). The shift mode reads the same. The latest sink is the lane adder register
``u_scatter.g_lane[2].u_add.c[3]`` at 345.1 ps at SS, 4.9 ps under the cap, and no port
register lies outside its window. The sign-off run's port skew check passes with none of
its 281 port registers over (run signoff_5f366a0).

The clock slew must be at most 60 ps at TT at every register clock pin. On revision A's
final database the sign-off's clocks check reads 50.6 ps at TT, at
``u_array.g_row[1].g_col[0].u_pe.u_fma.stage4_fraction[0]``, with no pin over (run
signoff_5f366a0). The flow's slew repair stage (flow/slew_fix.tcl) moved four leaf buffers
of gated trees (banks 6 and 14 and stream-in slot 2) to the middle of their registers, and
one lane adder register from a trunk net onto a leaf, because on the database before it
their registers read up to 147.4 ps at TT.

The own check scripts/check_clock_slew.tcl reads the slew at every pin of the tree in both
modes at SS, TT and FF, on revision A's rebuilt final database (run clean_8073170). The
flop and macro clock pins read at most 55.5 ps at SS, 50.6 ps at TT and 50.3 ps at FF. The
tree's buffer and gate pins read up to 294.6 ps at FF, at the input of the macro clock
buffer ``clkbuf_macro_19``, which sits at the end of a long wire; 302 of those 5,356 pins
are over 60 ps at SS. They are within the cells' 320 ps limit, and the timing at sign-off
uses these slews.

Four groups of cells inside the block take their clock off the balanced tree on purpose,
and you will see them in the netlist. The post-route stage makes them
(flow/clock_adjust.tcl). The arrivals below are midpoints of early and late arrival at
SS, read on the post-route database of run clean_2c3579d with its extraction; the later
repairs change no cell of these groups.

==============================================  ============================================  ==========================
Cells                                           Clock                                         Arrival at SS
==============================================  ============================================  ==========================
3 clock gates: bank 14's write gate, the        ``ICGx2_ASAP7_75t_SL`` in place of            bank 14's write registers
stream input's port gate and the stream         ``ICGx2_ASAP7_75t_L``, same place and wires   321.6 to 339.0 ps, the
output's gate                                                                                 stream registers 326.2 to
                                                                                              340.8 ps and 328.5 to
                                                                                              336.8 ps
the lanes' adders under                         37 BUFx8 steps (``clklane_``) between leaf    740 delayed sinks at
``u_scatter.u_lane_gate``                       buffers and their registers                   304.5 to 345.0 ps
``u_bank_crossbar.g_bank[*].u_sram.rd_en``      one BUFx8 delay step (``clkcapture_``) in     328.0 to 339.5 ps at banks
                                                front of the read enable registers of         5, 6, 7, 14 and 15, 290.8
                                                banks 5, 6, 7, 14 and 15, 8 buffers in all    to 307.1 ps at the others
port registers                                  74 BUFx8 delay buffers (``clkport_``) on      507 sinks at 326.2 to
                                                the leaves of port registers that arrive      343.7 ps
                                                below the window
==============================================  ============================================  ==========================

The crossbar's return registers launch the block's worst setup paths, through the bank
decode and the scatter's operand select into the lanes' adders; they stay on their
leaves, and the lanes' adder leaves that capture those paths are clocked late instead.
The read enable registers capture revision B's longer issue paths from the bank arbiter,
so those with too little setup slack are clocked late. The late gates are the super-low
variant so that their registers stay under the insertion delay cap. The block's slacks
rest on this skew, so if you time the chip flat with chol.v, or repair clocks at chip
level, leave these cells as they are.

Each model gives the insertion delay as clock tree path arcs on ``clk``, for your tree
builder to balance against. Time the chip with propagated clocks. With an ideal clock,
OpenSTA counts the model's clock tree path into the ideal latency, and a clock-to-output
arc then reads about 325 ps shorter at SS.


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

Every chain holds 1,783 flops (``make signoff-scripts`` on revision A's final database of
run clean_2c3579d, flow of commit 5f366a0). The scan flops have an inverting output only,
and each QN drives the next SI pin, so every flop inverts. A chain of odd length returns
the complement of what you shifted in, and all eight chains of revision A do. In revision
B the ECO stitches its three new flops into chain 6, which then holds 1,786 flops and does
not invert.

The scan shift simulation (scripts/scan_shift_sim) shifts random bits through all eight
chains of the final netlist with ``rst_n`` held low, and passes (SCAN SHIFT PASS) on
revision A's final netlist (``make signoff-scripts`` on revision A's final database of run
clean_2c3579d, flow of commit 5f366a0) and on revision B's (``make signoff-scripts-eco``
on revision B's final database, the ECO of revision A as rebuilt in run clean_8073170). The
four-state reset simulation converts each revision's RTL to plain Verilog and simulates
it, and no netlist is read. It passes on both with no unknown control output in 602 cycles
(XCHECK PASS, tests/xcheck/run.sh at commit 2c3579d). The capture cycle is timed only as
the functional mode, and no ATPG patterns or test protocol file come with the block.


Power
=====

VDD and VSS are the only supplies. In the LEF they are the M9 straps of the block's mesh,
which run north to south, 2.0 um wide with a strap of each rail every 6.25 um, VDD and VSS
interleaved (41 VDD and 42 VSS straps, run full_0ffd6c0). Over the upper bank row, from y
137.535 um to the top of the mesh, 20 of the VSS straps carry VDD instead
(flow/grid_band.tcl at the finish stage), so that VDD has 12 straps and VSS 4 in every 50
um there. This VDD band is there because the nearest VDD bumps lie about 25 um further
from that row than the VSS bumps. The M8 straps under the M9 straps run east to west at
the same width and pitch. M8 and M9 carry only power, and every signal of the block is
routed on M1 to M7, as the outline check finds on the final database (``make
signoff-scripts`` on revision A's final database of run clean_2c3579d, flow of commit
5f366a0). Thin M5, M6 and M7 straps bring the supply down to the cells, and every macro
has M5, M6 and M7 straps of its own with via stacks to its M4 rails. The Liberty models
give VDD and VSS as supply pins, VDD at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).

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
block power                        187.0 mW on the workload at TT (run signoff_5f366a0)
macro power, as the drop assumes   3 mW per panel bank, 4 mW per update buffer, 1 mW for
                                   each other macro, 67 mW in all
static drop                        2.90% (20.3 mV) on VDD and 1.86% (13.0 mV) on VSS with the
                                   VDD band (run signoff_5f366a0)
=================================  ======================================================


Timing models
=============

Each model is written by OpenSTA's ``write_timing_model`` on the final database with
its extracted parasitics, one corner a session, from the functional constraints without
their port drivers. The writer leaves the port delays, port loads, uncertainty and
derates out, so your own apply at chip level. The models carry no power tables.

You should know three properties of the models before you rely on them.

* The clock-to-output arcs hold the late path only. The early path to an output is up
  to 33.5 ps shorter at SS, 26.3 ps at TT and 22.5 ps at FF (``make signoff-scripts`` on revision A's final database of run clean_2c3579d, flow of commit 5f366a0), where two
  registers of a skid buffer reach one port, so a hold check at chip level on a path from the block's outputs is that
  much optimistic.
* The writer adds your load to an output through the output buffer's table as a lumped
  capacitance and leaves out the resistance of the port wire, so the views stage times
  each output again at every load of its clock-to-output table on the extracted port net
  and writes those delays into the table. The slew tables stay as the writer gave them.
  On the final database all 1,056 arcs agree with the block's own timing within 1 ps or
  1% at SS, TT and FF. The largest difference is +1.79 ps at TT (+1.75 ps at SS, +1.74 ps at FF), on the
  clock-to-output arc of ``m_axis_tdata[94]`` at 40 fF, which is within 1% (``make signoff-scripts`` on revision A's final database of run clean_2c3579d, flow of commit 5f366a0).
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
tree are frozen, so the LEF, the pins and the power grid above hold for both. The ports
behave the same and return the same words. Only the number of cycles that a bank conflict
costs changes: the workload takes 19,632 cycles x 2 PEs = 39,264 in revision B against
19,654 x 2 = 39,308 in revision A (runs signoff_eco_899f649 and
signoff_899f649). The netlist's top module and the models' cell are named ``chol``
in both revisions, so you swap the files, not the instance.

Revision B's views are built by ``make views-eco`` from the ECO's final database, made by
``make eco`` on revision A's slew-repaired final database as rebuilt in run clean_8073170.
``make eco`` changed 24 of the arbiter's 529 end points. Its three new pointer flops join
the clock leaf ``clknet_leaf_2_clk_regs``, which then has 23 sinks, so no clock cell is
added, and they are stitched into chain 6, which then holds 1,786 flops. The arbiter's
cones match revision B's RTL on 4,096 patterns and in the Yosys proof. The ECO removes
14,087 fill cells around the new cells, and its incremental route takes 612 nets to zero
markers in one router call.

=================================  ======================================================
Figure                             Run clean_8073170
=================================  ======================================================
cells added                        337, three of them pointer flops
revision A cells removed           140
cells moved                        0
new logic, setup and hold          +26.4 and +25.0 ps on the routed block
block, setup at SS and hold at FF  +22.6 and +2.9 ps (run signoff_eco_899f649)
=================================  ======================================================

Revision B's sign-off run (signoff_eco_899f649, ``--record``) ends in SIGNOFF PASS with 30
checks passing, the frozen check (10 of 10 items) and the ECO goal (337 changed cells
against 400) among them. Its clock slew reads 50.6 ps at TT at the same pin as revision
A's, with none of its 14,269 register clock pins over, and no pin misses a slew or
capacitance limit (the worst, ``clkbuf_macro_19/A``, at 293.2 ps against 320 ps at SS).
The static drop is 2.90% on VDD and 1.86% on VSS at 187.0 mW. The own checks on revision B
(``make signoff-scripts-eco`` at commit 899f649) pass the insertion delay (345.7 ps at SS,
at ``u_scatter.g_lane[2].u_add.c[3]``, both modes), the clock slew at every pin of the tree
(the figures of revision A in both modes at SS, TT and FF), the port registers (0 of 265
outside 320 to 350 ps, 328.0 to 343.1 ps), the SLVT share (3,740 of 109,178 cells, 3.4%),
the outline, the timing models at SS, TT and FF, the scan shift and the four-state reset on
revision B's RTL. The outline check reads revision A's floorplan report, since revision B
keeps revision A's floorplan.

Misses
======

Revision A is signed off: its sign-off run on the slew-repaired final database
(signoff_5f366a0, ``--record``) ends in SIGNOFF PASS with 29 checks passing, and every own
check passes on it. Setup is +23.6 ps at SS and hold +2.9 ps at FF; the shift mode passes
at every corner with ``scan_en`` free; the clock slew reads 50.6 ps, at
``u_array.g_row[1].g_col[0].u_pe.u_fma.stage4_fraction[0]``, 0 of 14,266 pins over at TT;
no pin misses a slew or capacitance limit; routing, DRC in the judged rules, LVS, equiv,
rtl, gatesim, power and the static drop pass. The same layout, rebuilt from an empty build
folder (run clean_8073170), ends in SIGNOFF PASS again (run signoff_899f649), and every own
check passes on it, the clock slew at every pin of the tree among them.

Revision B, the ECO of that rebuilt layout, ends in SIGNOFF PASS too (run
signoff_eco_899f649, 30 checks), and every own check passes on it.

The block is still not signed off by the requirements' measure:

============================  ==================================================  ====================================
Item                          Miss                                                Cause
============================  ==================================================  ====================================
clean ``make signoff``        no ``make signoff`` of one commit from an empty     run clean_8073170 was stopped at
                              build folder has run to its end                     revision A's views, and its later
                                                                                  steps were run one by one
hand-off views                no view is for hand-off                             release 1.0 needs that clean run
                                                                                  and both ``--release`` runs
============================  ==================================================  ====================================

The slew repair stage (flow/slew_fix.tcl) moves each clock leaf driver over the limit to
the middle of its registers, moves a register off a trunk net onto the nearest leaf,
buffers a signal branch over the limit, and repairs setup and hold on the nets that
changed. Its first run stopped in the router (DRT-1231) because it legalized before its
hold repair; commit 5f366a0 mends the order.

