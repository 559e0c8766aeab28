# Englewood-CHOL

Englewood-CHOL is the sliding-window sparse Cholesky solver of a drone visual-inertial
odometry SoC. It takes the window's reduced camera-IMU Hessian as a sequence of supernodes
in elimination-tree postorder on a 128-bit AXI4-Stream input and returns the Cholesky
factor on a 128-bit AXI4-Stream output, with a done and error pair for the flight
controller. Arithmetic is IEEE FP32 with round to nearest even and subnormals flushed.
The block, `chol`, is one flat ASAP7 design timed at 900 MHz, with 23 SRAM macros: a
descriptor table, two index-map macros, four update buffers and sixteen panel banks.

![Placed block](runs/chol_place.png)

The picture is the placed block of the current RTL (run clean_2c3579d, drawn by `make
image` and reduced to 700 pixels and 64 colours): the sixteen panel banks in two rows of
four facing pairs around the crossbar's hub band, the update buffers against the west and
east edges, the index maps above the west pair, the descriptor table in the north-east
corner, and the standard cells in red.

![Routed block](runs/chol_final.png)

Revision A's routed final database of the current RTL (run clean_2c3579d, the flow of
commit 5f366a0 with its slew repair stage; drawn by `make image-final` and reduced to 700
pixels and 64 colours), signal wires over the cells, supply nets hidden.

**The block is not signed off by the requirements' measure, and release 1.0 has not been
made.** The requirements ask for SIGNOFF PASS for both revisions from one `make signoff`
on a clean checkout, with every own check passing. Both revisions of the current RTL end
in SIGNOFF PASS with every own check passing: revision A on run clean_2c3579d's final
database (run signoff_5f366a0) and on the same layout rebuilt from an empty build folder by
`make signoff` of commit 8073170 (run clean_8073170, sign-off run signoff_899f649, whose
stage figures, netlist, LEF and Liberty equal run clean_2c3579d's), and revision B, made by
`make eco` on that rebuilt revision A (run signoff_eco_899f649, 30 checks). But run
clean_8073170 was stopped at revision A's views, and its later steps (revision A's sign-off
run and own checks, the ECO, revision B's views, sign-off run and own checks) were run one
by one on its build folder at commit 899f649, so a `make signoff` of one commit from an
empty build folder has still not run to its end. It takes about eight hours. The LEF and
Liberty under views/chol/ and views/chol_eco/ are the views of those two layouts; they are
not for hand-off until that clean run and both `--release` runs have been made.

## Targets and measured results

Every figure is of the current RTL (commit 2c3579d and later, the repair of a job sent
right after a fault) and names the commit and the run that made it; the runs are recorded
in runs/. Revision A's layout figures are of run clean_2c3579d, built in a fresh clone by
the flow of commit 5f366a0, whose every stage digest matches that commit's content
(runs/clean_2c3579d.rst); its sign-off run signoff_5f366a0 is `signoff run ... --record` on
that database, and views/chol/ holds its views. Run clean_8073170 rebuilt
revision A from an empty build folder with the same stage figures, netlist and views, and
its sign-off run signoff_899f649 gives the figures named with it; revision B's figures are
of `make eco` on that rebuild and its sign-off run signoff_eco_899f649 (`--record`), with
the views under views/chol_eco/ built from it (runs/clean_8073170.rst).

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| supernode cycles x array PEs (n = 15, r = 60) | at most 48,000 | revision A 19,654 x 2 = 39,308, revision B 19,632 x 2 = 39,264, by the sign-off runs' bench; 10,339 x 4 = 41,356 at 2 x 2 | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649; ff6a1e7, `CHOL_ARRAY_COLS=2 tests/bench/run.sh` (2 x 2) | met |
| top-level testbench, 12 runs | all pass | 12 of 12 at 2 x 1, the faults run with the refault case after it; 12 of 12 at 2 x 2 and on revision B's RTL; the sign-off runs' bench check passes (15 of 15 items); 12 of 12 at 2 x 2 in CI (`make bench-2x2`) | 0112dd4, rtl_0112dd4; 5f366a0, signoff_5f366a0; fc293b7, ci_fc293b7 | met |
| a job sent right after a fault (interface document, Faults, Done and error) | the job ends in done; error at most 4 cycles after the faulting beat (8 for fault 4); `s_axis_tready` low at the edge after a last beat; done and error low 3 cycles after a CONFIG | 252 of 252 refault groups pass: error at 4 cycles (faults 1, 2, 3, 5) and 5 to 8 (fault 4), `s_axis_tready` high at no edge after the faulting beat, error low at 3 | 0112dd4, rtl_0112dd4 | met at RTL |
| coverage, lines and branches | 90% | 99.4% and 99.0% | 5f366a0, signoff_5f366a0 | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 17 of 20 at 2 x 1. Survivors 103 and 110 are caught by unit cases, and 105 is proved to change no output (tests/mutants/run.sh). The draw builds only the 2 x 1 array; a mutant of the 2 x 2 strip loader's last-fill term (plus 0 for plus 1), outside the draw, stalls the 2 x 2 workload run, which CI now runs (tests/mutants/run.sh) | 5f366a0, signoff_5f366a0; 0112dd4, rtl_0112dd4; fc293b7, mutants_fc293b7 | met |
| setup at SS, 900 MHz, OCV | WNS >= 0 signed off | revision A +23.6 ps, from `u_sequencer.bank_mode[1]` to `u_bank_crossbar.g_bank[6].u_sram.wr_data[1]`; revision B +22.6 ps, the same path | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| hold at SS and FF | >= 0 signed off | revision A +2.9 ps at FF and +2.9 ps_SS at SS; revision B +2.9 ps at FF, the same path | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| scan enable in the shift mode | setup and hold >= 0 at SS and FF, 5 ns budget | `scan_en` free in the shift mode; the sign-off slack check passes all 36 items, the shift mode at SS, TT and FF among them. `scan_en` alone, read on the extracted final database by a scratch script: revision A setup +2,250.2 ps at SS, hold +77.4 ps at SS and +11.1 ps at FF (to `u_stream_in.column[1]`); revision B not read by that script on its layout of run clean_8073170 | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| hold buffers (review finding R9) | 3,000 to 15,000 | 7,404 in revision A's final block | 5f366a0, clean_2c3579d (finish) | met |
| port budgets and constraints, both modes | sdc, constrained, exceptions | pass in both revisions; `s_axis_tvalid` and `s_axis_tlast` reach the `s_axis_tready` register through up to six and five logic levels, within their budget | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649; scripts/check_port_registers.tcl in clean_2c3579d | SIGNOFF PASS in both revisions |
| netlist against RTL and synthesis | equiv, rtl, gatesim | all three pass in both revisions (rtl: 46,028 compare points in revision A, 3 of them on 20,000 random cycles) | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| clock insertion delay | at most 350 ps at SS | revision A 345.1 ps, revision B 345.7 ps, at `u_scatter.g_lane[2].u_add.c[3]`, both modes (`scripts/check_insertion_delay.tcl`) | 5f366a0, own checks of clean_2c3579d; 899f649, own checks of clean_8073170 (revision B) | met |
| clock slew | at most 60 ps at TT (sign-off); own check: 60 ps at every flop and macro clock pin and the cells' 320 ps at the tree's buffer and gate pins, both modes, SS, TT and FF | revision A 50.6 ps, at `u_array.g_row[1].g_col[0].u_pe.u_fma.stage4_fraction[0]`, 0 of 14,266 pins over; own check on revision A: clock pins 55.5 ps at SS, 50.6 ps at TT, 50.3 ps at FF, the tree's other pins up to 294.6 ps at FF (`clkbuf_macro_19/A`), 0 pins over in either mode; revision B 50.6 ps at the same pin, 0 of 14,269 pins over, and the same own check figures | 5f366a0, signoff_5f366a0; 899f649, own checks of clean_8073170; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| slew and capacitance | Liberty and SDC limits | revision A: no miss; revision B: no miss (worst `clkbuf_macro_19/A` at 293.2 ps against 320 ps at SS) | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| full sign-off run, both modes | SIGNOFF PASS | revision A SIGNOFF PASS, 29 checks, and on its rebuild 28 checks with the lock check passing in a run of its own (signoff_899f649, the same figures); revision B SIGNOFF PASS, 30 checks (signoff_eco_899f649) | 5f366a0, signoff_5f366a0; 899f649, signoff_899f649; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, own scripts pass | not run to its end: run clean_8073170, `make signoff` of commit 8073170 from an empty build folder, built revision A's final database in 4 h 30 min with every stage figure equal to run clean_2c3579d's and was stopped at revision A's views; revision A's sign-off run and own checks, revision B's ECO, views, sign-off run and own checks then ran one by one on that folder at commit 899f649 | 8073170, clean_8073170 | open |
| port registers' clock | 320 to 350 ps at SS | 0 of 265 outside: 326.5 to 343.2 ps, mean 332.6 ps, in revision A; 0 of 265 in revision B (328.0 to 343.1 ps) | 5f366a0, own checks of clean_2c3579d; 899f649, own checks of clean_8073170 (revision B) | met |
| outline and utilization | 1.5:1 at 52% | 258.390 x 172.260 um, 1.500 at 52.0% with the 12,001 um2 of cells in the settings (12,024.3 um2 synthesized, the same outline) | 2c3579d, clean_2c3579d (floorplan stage) | met |
| signal layers | M1 to M7 | signals on M1 to M7 only, on both final databases (`scripts/check_outline.tcl`) | 5f366a0, own checks of clean_2c3579d | met |
| global-route overflow | 0 | 0 before repair and 1 cell after it | 2c3579d, clean_2c3579d | 1 overflow cell after repair, routed clean |
| detailed-route violations | 0 | 0 markers after every router call that ended, and the sign-off routing check passes in both revisions | 5f366a0, clean_2c3579d; signoff_5f366a0 and signoff_eco_899f649 | met |
| SLVT share | at most 25% | 3.4% (3,740 of 108,981 cells) in revision A, 3.4% (3,740 of 109,178) in revision B | 5f366a0, own checks of clean_2c3579d | met |
| scan shift and four-state reset | all eight chains shift, no unknown control output | SCAN SHIFT PASS on both final netlists (8 chains of 1,783 flops; chain 6 of 1,786 in revision B); XCHECK PASS in 602 cycles on each revision's RTL | 5f366a0, own checks of clean_2c3579d; 899f649, own checks of clean_8073170 (revision B) | met |
| static IR drop | at most 3% per rail | 2.90% (20.3 mV) on VDD and 1.86% (13.0 mV) on VSS at 187.0 mW, in revision A; 2.90% and 1.86% at 187.0 mW in revision B | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| timing models against the block | every port arc within 1 ps or 1%, each corner | 0 of 1,056 arcs beyond at SS, TT and FF in both revisions (`scripts/check_views.tcl`); the rebuilt check passes on the committed LEF and Liberty | 5f366a0, own checks of clean_2c3579d; signoff_5f366a0 | met |
| cell count | 95,682 planned, the 2 x 1 synthesis (about 50,000 estimated before any synthesis) | 95,716 synthesized (the sign-off's count), 108,981 in revision A's final block | 5f366a0, signoff_5f366a0 | set from synthesis |
| revision B room | arbiter's neighbourhood below mean density | 43.0% against a mean of 45.6% (`scripts/check_eco_room.tcl`, fill left out) | 5f366a0, own checks of clean_2c3579d | met |
| DRC, LVS, antennas | clean | DRC clean in the judged rules of the windows drawn and LVS clean in both revisions; antennas: not applicable, the kit has no antenna rules | 5f366a0, signoff_5f366a0; 899f649, signoff_eco_899f649 | SIGNOFF PASS in both revisions |
| revision B (ECO) | same targets, 400 cells | on revision A's slew-repaired database, rebuilt in run clean_8073170: 337 added (3 flops on an existing leaf and chain), 140 removed, 0 moved, no new cell on a clock net, cones equal on 4,096 patterns and by proof, 0 router markers, new logic +26.4 ps setup and +25.0 ps hold; frozen 10 of 10 and the ECO goal (337 of 400) pass; SIGNOFF PASS, every own check passing | 899f649, signoff_eco_899f649, own checks of clean_8073170 | SIGNOFF PASS |

Open items, besides the misses in the table (there is no signoff/pending, since both
revisions' sign-off runs pass):

- Release 1.0: one `make signoff` of one commit from an empty build folder, run to its end,
  and both `--release` runs are needed. Until then no view is for hand-off.
- Repeatable stages: floorplan to global placement, placement at its pinned one thread,
  the clock-tree stage and global routing with its repair gave byte-identical databases in
  repeated runs (runs/release_1_0.rst). Run clean_8073170 repeated every stage of run
  clean_2c3579d from the empty folder to revision A's final database, each router call
  with the same marker count after every pass, and gave the same netlist, LEF and Liberty
  byte for byte. Its GDS and parasitics file cannot match an earlier build's byte for byte,
  because each carries the time it was written (the GDS dates and the SPEF's `*DATE`); a
  comparison of two builds must leave those out.
- Router stops: the flow routes again the nets whose wires end on a pin away from its
  access points before each router call, runs each router call in a process of its own and
  fails the stage on a router error. Run clean_8073170 built revision A without a stop.
- Clock tree slews inside the tree: the tree meets 60 ps at every flop and macro clock
  pin, but its buffer and gate pins reach 294.6 ps at FF (`clkbuf_macro_19/A`, a macro
  clock buffer's input at the end of a long wire), and 302 of its 5,356 such pins are over
  60 ps at SS, under the cells' 320 ps limit. The constraints set no slew limit on clock
  paths, so the own check holds those pins to the cells' limit; a 60 ps limit on every pin
  of the tree would fail both revisions and need the tree built again.
- Setup margin and the return-path class (review finding C4): the return registers' paths
  into the lanes' adders are the worst on the global and detailed routes (-172.7 ps after
  the global-route repair of run clean_2c3579d), and they meet setup only through the
  lanes' leaves that the post-route stage delays, under an insertion cap that then leaves
  little room (the latest sink, a lane adder register, at 345.1 ps). The fix at the cause
  (floorplan or RTL) is a later job.
- The timing models' arc figures in the integration notes (Ports) are those of the 2 x 2
  array's models and have not been read again from the committed models.
- The sign-off command's bench, coverage and mutant checks build only the 2 x 1 array. The
  2 x 2 array's own logic (the `ARRAY_COLS == 2` branches of `chol_array`) is run by the
  twelve 2 x 2 testbench runs in CI, with no coverage figure and no mutant draw of its own;
  only the one hand-written mutant of its strip loader is known to be caught.
- Bench gaps: the testbench checks the rise of `error` and the ready window only in the
  refault case, whose faulting beats are all last beats. In the faults case it cannot tell
  which beat faulted, and a fault on a beat that is not the last of its packet, for which
  the interface document allows `s_axis_tready` one more cycle, has no such check.

## Using the repository

You need the installed tools of this machine: Verilator, Icarus Verilog, Yosys (with
`read_slang`), OpenROAD and OpenSTA, KLayout, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which is the project's sign-off and is required. Only a run of `signoff`
that ends in SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/chol.toml --only lock,design,bench,coverage,mutants`, the
top-level testbench on the 2 x 2 array (`make bench-2x2`), the flow through global placement, `signoff run --early` on the placed database and the
floorplan check.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | the top-level testbench under Verilator, every run |
| `make bench-2x2` | the same runs on the 2 x 2 array (`CHOL_ARRAY_COLS=2`), whose own logic the sign-off command's checks never build |
| `make model` | the reference model's self-checks and the test cases |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving a database in build/chol/ |
| `make congestion`, `make image` | global route of the placed block and its picture |
| `make cts`, `make route`, `make finish` | clock tree, global and detailed routing, fill, GDS and parasitics |
| `make post_route`, `make post_route_fix`, `make slew_fix` | the post-route stage on the extracted routes (clock adjustments, repair passes), the second repair on its routes, and the slew repair on the second repair's routes (clock and signal pins over the sign-off's slew limits, then hold and setup on the changed nets), each followed by the router in a process of its own and the extraction and timing of its routes in another; `make finish` runs all three |
| `make image-final` | picture of the routed block, build/chol/chol_final.png |
| `make signoff` | both revisions to GDS and their views (revision B by `make eco`), then `signoff run` on `signoff/chol.toml` and `signoff/chol_eco.toml` and the own checks of each, independent steps side by side where memory allows (flow/signoff.sh) |
| `make signoff-scripts` | the own checks alone: insertion delay in both modes, the clock slew at every pin of the clock tree in both modes at SS, TT and FF, against 60 ps at the flop and macro clock pins and the cells' 320 ps at buffer and gate pins (`scripts/check_clock_slew.tcl`), Vt share, port registers' clock, outline and layers, revision B room, the timing models' port arcs at each corner, scan shift simulation and the four-state reset simulation |
| `make signoff-scripts-eco` | the same own checks on revision B's final layout, with the four-state reset check on its RTL; the revision B room is judged on revision A only |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, GDS and SDC in build/chol/views/, with the checksums of GDS, netlist and SPEF in build/chol/views/chol.sha256 |
| `make views-eco` | the same views of revision B in build/chol_eco/views/ |
| `make check-views`, `make check-views-eco` | the timing models' port arcs against the block's own timing, each corner |
| `make bumps` | the bump feed points for the static drop, in signoff/chol_bumps.toml |

The flow's thread counts are pinned, since the stages' results depend on them: 8 for every
OpenROAD stage, 1 for placement and 12 for detailed routing, whatever the environment says
(a THREADS given on make's command line overrides the 8 and gives another layout). Every
OpenROAD stage runs under a fixed environment (flow/openroad.sh), because placement's
result moved with the environment and with the length of the checkout's path until its
optimize_mirroring step was taken out (runs/release_1_0.rst); whether a later stage moves so
is not yet known, so a rebuild for comparison is made at a path of the same length. Each
stage's elapsed time and peak memory go to build/chol/stage_times.txt.

Each stage is rerun when the content of its scripts or settings changes, not their dates,
so a build folder that matches the checkout is reused. The own checks fail on a missing
database or report. `make eco` builds revision B on revision A's final database (patch,
synthesis, cone copy, routing, proof and finish).

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: what is seen at the ports, enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: the notes for chip integration, with the hand-off views.
- runs/: the table of runs and a record of each run that decided something.
