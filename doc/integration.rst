=================================
Englewood-CHOL integration notes
=================================

Englewood-CHOL (``chol``) is one flat ASAP7 block of 281.34 x 189.00 um with 23 SRAM
macros, clocked at 900 MHz from one clock pin. It takes the Hessian on a 128-bit
AXI4-Stream input, returns the Cholesky factor on a 128-bit AXI4-Stream output and
reports the end of a job on ``done`` and ``error``. The interface document states what
the ports do cycle by cycle, and the specification gives the design behind them. These
notes give what you need to place, power, clock, time and test the block in the chip.

Figures that come from the layout are taken from the last full pass and are marked
with its run, for example "(run full_cf5392d)". They will change with the final
database. The block is not signed off yet, and the misses are listed at the end.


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
cell level and the wire to the pin. The one exception is ``m_axis_tready``, which reaches
its 133 registers through three logic levels. The outside delays are counted from the
mean clock arrival at the block's registers, and the inside budget is the period less
the outside delay and the 33 ps setup uncertainty. Minimum delays are 0. The block was
built for a driver of BUFx4_ASAP7_75t_L strength and a load of 10 fF at every port.

=================  ====  =====  =================================  =======================  ========
Port               Dir   Width  Pins (layer, place in um)          Outside delay            Inside
                                                                                            budget
=================  ====  =====  =================================  =======================  ========
clk                in    1      north, M5, x 143.42                clock
s_axis_tdata       in    128    north, M5, x 119.71 to 132.19      500 ps                   578 ps
s_axis_tvalid      in    1      north, M5, x 121.92                500 ps                   578 ps
s_axis_tlast       in    1      north, M5, x 131.52                500 ps                   578 ps
s_axis_tready      out   1      north, M5, x 126.05                500 ps                   578 ps
m_axis_tdata       out   128    north, M5, x 149.18 to 161.66      555 ps                   523 ps
m_axis_tvalid      out   1      north, M5, x 161.57                555 ps                   523 ps
m_axis_tlast       out   1      north, M5, x 161.38                555 ps                   523 ps
m_axis_tready      in    1      north, M5, x 161.47                555 ps                   523 ps
done               out   1      east, M4, y 117.31                 445 ps                   633 ps
error              out   1      east, M4, y 117.22                 445 ps                   633 ps
rst_n              in    1      west, M4, y 172.99                 asynchronous
scan_en            in    1      west, M4, y 176.54                 0 in func, 1 in shift
scan_in            in    8      west, M4, y 186.34 to 187.01       555 ps func, 5 ns shift
scan_out           out   8      west, M4, y 175.78 to 176.45       555 ps func, 5 ns shift
=================  ====  =====  =================================  =======================  ========

In the shift mode the stream and status ports keep their functional budgets.

The models' arcs at SS and FF are these, counted from the clock pin with the clock
propagated through the block's tree, at 10 fF of load on each output (run
full_cf5392d).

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
about the same time as the block's port registers, 235 ps after that edge at FF (run
full_cf5392d), so the data that they launch changes later than that.


Clock
=====

``clk`` is the only clock. It carries core_clk (1.111 ns) in the functional mode and
scan_clk (10 ns) in the scan shift mode, never both at once, and every register uses its
rising edge. The block has one tree from the pin, with clock buffers in SLVT on M5 and
above.

The insertion delay from the pin is at most 350 ps at SS to every register and every
macro clock pin. The port registers are held between 320 ps and 350 ps at SS, because
the NoC and the feature tracker, which launch and capture the streams, are clocked by
trees built to 350 ps, and the port budgets assume that both sides of a port are clocked
at the same time. Your tree must therefore deliver the clock to the block's ``clk`` pin
at the same time as to the clock pins of the NoC and the feature tracker, and those
blocks must keep their own stream registers at 350 ps. A port register clocked 150 ps
early (200 ps) would see input data 150 ps late, cutting its 578 ps input budget to
428 ps, and on an output it would take 150 ps from the neighbour's hold margin.

=============================  =================  =================  =================
Sinks (run full_cf5392d)       SS                 TT                 FF
=============================  =================  =================  =================
20,164 flops                   284.0 to 346.4 ps  226.4 to 282.3 ps  193.9 to 250.9 ps
39 macro clock pins            241.8 to 296.1 ps  189.9 to 241.0 ps  164.2 to 214.4 ps
266 port registers, mean       335.8 ps           268.3 ps           235.1 ps
=============================  =================  =================  =================

17 of the 266 port registers are clocked below the window at SS, at 316.3 to 317.0 ps
(run full_cf5392d). They are the registers behind ``m_axis_tready``.

Each model gives the insertion delay as clock tree path arcs on ``clk``, 209.2 to
357.5 ps at SS (run full_cf5392d), for your tree builder to balance against. Time the
chip with propagated clocks. With an ideal clock, OpenSTA counts the model's clock tree
path into the ideal latency, and a clock-to-output arc then reads about 325 ps shorter
at SS.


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

The scan flops have an inverting output only, and each QN drives the next SI pin. Every
flop therefore inverts, and a chain of odd length returns the complement of what you
shifted in.

=======  ==========  ======================================
Chain    Flops       From ``scan_in`` to ``scan_out``
=======  ==========  ======================================
0 to 2   2,520 each  not inverted
3        2,521       inverted
4 to 6   2,520 each  not inverted
7        2,521       inverted
=======  ==========  ======================================

The chain lengths are those of run full_cf5392d. The scan shift simulation
(scripts/scan_shift_sim) shifts random bits through all eight chains of the final
netlist with ``rst_n`` held low and passes on that run. The capture cycle is timed
only as the functional mode, and no ATPG patterns or test protocol file come with the
block.


Power
=====

VDD and VSS are the only supplies. In the LEF they are the M9 straps of the block's
grid, 1.6 um wide at a pitch of 25 um, VDD and VSS interleaved. M8 and M9 carry only
power, and every signal of the block is routed on M1 to M7. The Liberty models give
VDD and VSS as supply pins, VDD at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).

The block's grid assumes that the chip feeds each rail from bumps 50 um apart, VDD and
VSS interleaved, each bump reaching the M9 straps under its 16 um pad. The sign-off
configuration takes those points as the power sources (signoff/chol_bumps.toml, written
by ``make bumps``). A bump pitch above about 60 um would break the limit over the panel
banks.

The block's own static drop is at most 3% of the supply per rail at the typical corner,
counted from those feed points. The drop in the package, the bumps and the chip's grid
above the M9 straps is not in that figure. It adds to the block's, so the chip must
budget it out of whatever its supply tolerance leaves after the block's 3%.

=================================  ======================================================
Figure                             Value
=================================  ======================================================
block power                        195.0 mW (run full_cf5392d)
macro power, as the drop assumes   3 mW per panel bank, 4 mW per update buffer, 1 mW for
                                   each other macro, 67 mW in all
static drop                        5.82% on VDD and 7.45% on VSS, worst at panel bank
                                   11's macro (run full_cf5392d)
=================================  ======================================================


Timing models
=============

Each model is written by OpenSTA's ``write_timing_model`` on the final database with
its extracted parasitics, one corner a session, from the functional constraints without
their port drivers. The writer leaves the port delays, port loads, uncertainty and
derates out, so your own apply at chip level. The models carry no power tables.

You should know three properties of the models before you rely on them:

* The clock-to-output arcs hold the late path only. The early path to an output is up
  to 14.8 ps shorter at FF (22.4 ps at SS), where two registers of a skid buffer reach
  one port, so a hold check at chip level on a path from the block's outputs is that
  much optimistic (run full_cf5392d).
* The writer adds your load to an output through the output buffer's table as a lumped
  capacitance. On the routed port nets with the most resistance, the clock-to-output
  arcs are up to 7.6 ps slower than the block's own timing at SS, 5.1 ps at TT and
  3.8 ps at FF, at ``s_axis_tready`` and eight bits of ``m_axis_tdata`` (run
  full_cf5392d). Setup and hold at the inputs agree within 0.01 ps.
* The models read only the functional mode, with ``scan_en`` at 0.

``make check-views`` (and ``make check-views-eco``) compares every stream and status
arc of each model with the block's own timing on the netlist and parasitics of the
same corner, within 1 ps or 1%, and ``make signoff-scripts`` runs it for revision A. If
you need the early paths or the exact routed port nets, time the chip flat with
chol.v and the parasitics.


Revision B
==========

Revision B (``chol_eco``) differs from revision A only in the bank arbiter, where a
lane that loses a bank conflict stalls alone and takes priority in the next cycle. The
ECO is made on revision A's routed database, and the outline, pins, macros, power grid
and clock tree are frozen, so the LEF, the pins, the clock and the power figures above
hold for both. The ports behave the same and return the same words. Only the number of
cycles that a bank conflict costs changes. The netlist's top module and the models' cell
are named ``chol`` in both revisions, so you swap the files, not the instance.

Revision B's views are built by ``make views-eco`` from the ECO's final database. That
database does not exist yet. The files committed under views/chol_eco/ were built by
the same rules from revision A's final database under revision B's name, and must be
rebuilt from the ECO's final database before they are handed off. In the ECO trial on a
global-route database the new arbiter logic missed setup by 9.5 ps at SS.


Misses
======

Every miss below stands in the sign-off configuration's pending list or in the README,
and all of them are from run full_cf5392d unless stated otherwise.

=========================  ======================================================  =========================================
Item                       Miss                                                    Reason
=========================  ======================================================  =========================================
detailed routing           28,222 markers in 41 rules                              the router has not converged south of the
                                                                                   lower bank row, where the cells are densest
DRC                        23 of 26 judged rules fail in 111 of 551 windows        left by the unconverged routing
LVS                        889 shorts, VDD to VSS among them                       left by the unconverged routing
setup                      -91.0 ps at SS, 189 endpoints, TNS -5,385 ps            scatter read pointer to panel bank 1's
                                                                                   read enable, 58 ps lost to extraction
hold                       -14.9 ps at FF (16 endpoints), -0.9 ps at TT (1)        shift paths into the array's strip 1
clock slew                 77.0 ps at TT against 60 ps at 3 of 20,164 pins
slew and capacitance       328 slew misses at SS (450 ps against 320 ps), 7        the crowded area south of the lower
                           capacitance misses (28.1 fF against 23.0 fF)            bank row
static drop                5.82% VDD, 7.45% VSS against 3%                         the M8 and M9 straps are still 1.6 um at
                                                                                   25 um; the grid has not been resized
port registers' clock      17 of 266 at 316.3 to 317.0 ps, below 320 ps            registers behind ``m_axis_tready``
revision B room            arbiter region at 58.0% against a mean of 49.8%         the arbiter's neighbourhood is not below
                                                                                   the mean density
model clock to output      up to 7.6 ps slower than the block's own timing         lumped load in the model writer
revision B timing          new logic -9.5 ps at SS in the ECO trial                no final database of revision B yet
``m_axis_tready``          three logic levels to 133 registers, not one
cell count                 137,256 cells, 2.7 times the 50,000-cell estimate       the FP32 operators and operand strips
bank unit testbench        2 of 16 cases fail on revision B                        they expect revision A's issue order
scatter holds              distances 1 and 2 are reached only by the bank unit
                           testbench, not from the ports
mutants                    4 survive                                               by reading the RTL they cannot change an
                                                                                   output
=========================  ======================================================  =========================================
