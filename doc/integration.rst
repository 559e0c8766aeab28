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
2 x 1 block, with the leaf buffer at the macro clock pins. Its detailed routing
converged to zero markers. The post-route stage stopped twice on DRT-1231, so the final
database was made from the detailed routes without a post-route repair. The full
sign-off run on that database, run signoff_2db17d8, ended in SIGNOFF FAIL with 21 checks
passing. Run full_0ffd6c0 is the pass before it, whose macro clock buffers were BUFx4.
Where no 2 x 1 run has measured a figure, the
figure of the 2 x 2 array's last full pass (run full_cf5392d, die 281.34 x 189.00 um) is
given and marked as such. All of these figures will change with the next pass.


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

The LEF and Liberty models committed under views/chol/ were built from the final
database of run full_2db17d8, and the record of that run gives the checksums of its GDS,
netlist and SPEF in its Views section. The views of revision B under views/chol_eco/ are
still those of the 2 x 2 array's run full_cf5392d, with its outline, pins and power
grid, so they do not fit the 2 x 1 block. No view is for hand-off until the block is
signed off.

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
about the same time as the block's port registers, 222.8 ps on average after that edge
at FF (run full_2db17d8), so the data that they launch changes later than that.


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
flops                          268.7 to 352.7 ps,  212.5 to 277.1 ps,  181.1 to 243.9 ps,
                               307.0 ps mean       240.0 ps mean       206.3 ps mean
39 macro clock pins            228.6 to 320.7 ps   179.0 to 251.0 ps   153.7 to 215.6 ps
port registers                 313.8 to 342.7 ps,  259.1 ps mean       222.8 ps mean
                               330.5 ps mean
=============================  ==================  ==================  ==================

The figures are from the extracted wires of run full_2db17d8 in the functional mode
(scripts/check_insertion_delay.tcl). The insertion delay reaches 352.7 ps at SS at bank
10's write data registers, 2.7 ps over the 350 ps cap, in both modes. It was 332.4 ps in
run full_0ffd6c0. The clock slew is at most 36.6 ps against the 60 ps limit (run
signoff_2db17d8).

In the same run 24 of the 265 port registers are clocked below the 320 ps window, and
the port registers span 313.8 to 342.7 ps. The global routes read the clock about 35 ps
later than extraction, so the route stage judged the window on the global routes less
35 ps (commit ec53711).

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

Every chain holds 1,783 flops (run full_2db17d8). The scan flops have an inverting
output only, and each QN drives the next SI pin, so every flop inverts. A chain of odd
length returns the complement of what you shifted in, and all eight chains of revision
A do. In revision B the ECO stitches its three new flops into one chain, which is then
three flops longer and does not invert.

The scan shift simulation (scripts/scan_shift_sim) shifts random bits through all eight
chains of the final netlist with ``rst_n`` held low, and passes on the final netlist of
run full_2db17d8 (SCAN SHIFT PASS). The four-state reset simulation passes on the same
netlist, with no unknown control output in 602 cycles (XCHECK PASS). The capture cycle
is timed only as the functional mode, and no ATPG patterns or test protocol file come
with the block.


Power
=====

VDD and VSS are the only supplies. In the LEF they are the M9 straps of the block's
mesh, which run north to south, 2.0 um wide with a strap of each rail every 6.25 um,
VDD and VSS interleaved (41 VDD and 42 VSS straps, run full_0ffd6c0). The M8 straps
under them run east to west at the same width and pitch. M8 and M9 carry only power,
and every signal of the block is routed on M1 to M7, as the outline check found in run
full_2db17d8. Thin M5, M6 and M7 straps bring the supply down to the cells, and every
macro has M5, M6 and M7 straps of its own with via stacks to its M4 rails. The Liberty
models give VDD and VSS as supply pins, VDD at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).

The block's grid assumes that the chip feeds each rail from bumps 50 um apart, VDD and
VSS interleaved, each bump reaching the M9 straps under its 16 um pad. Every bump lands
on a strap of its own rail, since eight strap pairs span the 50 um pitch. The sign-off
configuration takes those points as the power sources (signoff/chol_bumps.toml, written
by ``make bumps``). A bump pitch above about 60 um would break the limit over the panel
banks, an estimate that rests on the stated macro powers.

The block's own static drop must be at most 3% of the supply per rail at the typical
corner, counted from those feed points. The drop in the package, the bumps and the
chip's grid above the M9 straps is not in that figure. It adds to the block's, so the
chip must budget it out of whatever its supply tolerance leaves after the block's 3%.

=================================  ======================================================
Figure                             Value
=================================  ======================================================
block power                        186.0 mW on the workload at TT (run signoff_2db17d8)
macro power, as the drop assumes   3 mW per panel bank, 4 mW per update buffer, 1 mW for
                                   each other macro, 67 mW in all
static drop                        3.08% (21.6 mV) on VDD at clkbuf_macro_4 on the top
                                   edge, over the 3% limit (run signoff_2db17d8), and
                                   2.85% with BUFx4 macro clock buffers (run
                                   signoff_0ffd6c0)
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
  On run full_2db17d8 the models agree with the block's own timing within 1.75 ps at SS,
  1.78 ps at TT and 1.74 ps at FF over all 1,056 arcs (run views_88320e4).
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

Revision B's views are built by ``make views-eco`` from the ECO's final database, which
does not exist yet. The ECO stage has run as trials, which stop before detailed
routing, on copies of two 2 x 1 databases of revision A, the clock-tree database of the
earlier 52.6% outline (run eco_trial_cts) and the repaired global routes of run
full_e888711 (run eco_trial_e888711). In both, the cells added and moved stay within
the 400 allowed, the arbiter's cones were proved equal to revision B's RTL, and the
frozen check passed 10 of 10 items.

===============================  =============================  =============================
Figure                           eco_trial_cts                  eco_trial_e888711
===============================  =============================  =============================
cells added                      338 (3 flops, 1 hold buffer)   337 (3 flops)
revision A cells removed         141, all in the arbiter        141, all in the arbiter
cells moved                      0                              0
new logic, setup and hold        +47.6 and +22.6 ps             -0.1 and +25.0 ps
===============================  =============================  =============================

The timing of the new logic in those trials is a placement estimate. On the routed
final database of run full_0ffd6c0 (run eco_0ffd6c0), the ECO added 337 cells, removed
141 and moved none, its cones were equal to revision B's RTL on 4,096 patterns and its
new logic was at -37.7 ps at SS after repair, but its route stopped at DRT-1231 and
its second attempt was killed for memory, so no routed revision B exists. The files committed under
views/chol_eco/ were built by the same rules from revision A's final database of the
2 x 2 array (run full_cf5392d) under revision B's name, and are not for hand-off.


Misses
======

Every miss below stands in the sign-off configuration's pending list or in the README's
open items. The bank unit testbench now checks each revision against its own issue
order, the same-word holds at distances 1 and 2 are reached from the ports in both
revisions, and each surviving mutant is settled by a unit case or a proof, so those are
no longer misses. Routing, DRC, LVS, clock slew and the revision B room passed on run
full_2db17d8 and its sign-off run signoff_2db17d8, with zero routing markers, a clean
DRC in the judged rules and a clean LVS, a clock slew of at most 36.6 ps and the
arbiter's region at 44.4% against a mean of 44.9%.

======================  ==================================================  ==================  ==========================================
Item                    Miss                                                Run                 Reason
======================  ==================================================  ==================  ==========================================
setup                   -121.6 ps at SS, 69 endpoints, TNS -2.14 ns, from   signoff_2db17d8     the final database has no post-route
                        the crossbar's return register                                          repair, and registering the decoded
                        ``u_bank_crossbar.return_bank_d`` through the bank                      select made global routing fail and was
                        decode to a scatter lane's adder                                        taken out (commit 97fd0b3)
hold                    -11.6 ps at FF (27 endpoints), -8.4 ps at TT (3),   signoff_2db17d8     the route stage clocked those port
                        -3.9 ps at SS (1), in both modes, from                                  registers later, and the final database
                        ``s_axis_tdata`` to its port registers                                  has no post-route repair
slew and capacitance    142 pins over the slew limit at SS, 37 at TT and    signoff_2db17d8     no post-route repair
                        21 at FF, worst 706 ps against 320 ps, and 2 over
                        the capacitance limit, 24.9 fF against 23.0 fF,
                        in both modes
static drop             3.08% (21.6 mV) on VDD against 3%, at               signoff_2db17d8     the nearest VDD bump points lie about
                        clkbuf_macro_4 on the top edge over the upper                           25 um further than the VSS ones there.
                        bank row                                                                It was 2.85% with BUFx4 macro clock
                                                                                                buffers (run signoff_0ffd6c0).
insertion delay         352.7 ps at SS at bank 10's write data registers,   full_2db17d8        the latest leaf lies in a gated branch
                        against at most 350 ps, in both modes                                   of the panel banks' write registers and
                                                                                                follows the placement (419.0 ps on
                                                                                                placement estimates)
port registers' clock   24 of 265 below 320 ps at SS, from 313.8 ps         full_2db17d8        the route stage's window, judged on the
                                                                                                global routes less 35 ps (commit
                                                                                                ec53711), brought the other 241 in
rtl check               the next state of 3,085 of 14,084 registers         signoff_2db17d8     synthesis widened register arrays and
                        differs from the RTL                                                    renamed their flops; the synthesis of
                                                                                                commit a558dbf keeps the names and
                                                                                                passes without layout (run rtlq_fix)
post-route repair       none on the final database                          signoff_bfe8aed     with it, setup is -71.0 ps and hold and
                                                                                                the electrical rules are met, but its
                                                                                                incremental router drops the patches of
                                                                                                untouched nets, and routing, DRC and
                                                                                                LVS fail
full sign-off run       SIGNOFF FAIL, 21 checks pass                        signoff_2db17d8     the misses above. Routing, drc, lvs and
                                                                                                clocks failed only on pending rows that
                                                                                                no longer applied, which were removed
                                                                                                after the run.
views of revision B     the committed views of revision B are of the        full_cf5392d        revision B has no sign-off run yet
                        2 x 2 array, not for hand-off                       (2 x 2)
mutant proof            the proof that mutant 91 changes no output passed   commit abe9bee,     pdr timing out on its frames, so each
                        in 542 s, and was undecided after 2 h 34 min in     then                proof now stops at one hour, and a
                        a later run on a loaded machine                     tests/mutants/      time-out counts as a failure
                                                                            run.sh
revision B sign-off     routed once (338 cells added, 141 removed, none     eco_a1c42ac         its router drops the patches of untouched
                        moved, new logic -1.6 ps setup), frozen check                           nets, so routing, DRC and LVS were not
                        passes, no sign-off run                                                 run on it (record of the revision B ECO
                                                                                                trial)
======================  ==================================================  ==================  ==========================================
