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

![Routed block, 2 x 1 pass](runs/chol_final.png)

Revision A's routed final database of the RTL of commit 5114408 (the flow at commit
df0ad60, run fix_df0ad60, drawn by `make image-final` at commit b26ed66 and reduced to 700
pixels and 64 colours), signal wires over the cells, supply nets hidden.

**The block is not signed off by the requirements' measure, and release 1.0 has not been
made.** The measure asks for SIGNOFF PASS for both revisions from one `make signoff` on a
clean checkout, with every own check passing. The RTL changed at commit 2c3579d, because a
job whose CONFIG was sent right after a faulting packet was lost (runs/fault_window.rst),
and the shift constraints now leave `scan_en` free so that its tree is timed. No layout of
this RTL has been signed off yet: its first clean `make signoff` (run clean_2c3579d,
runs/clean_2c3579d.rst) had reached the routing of its post-route stage when this was
written, and the figures it has reached stand in the table below. The sign-off runs that
passed, and every layout figure marked "RTL of 5114408" below, are of the RTL before that
change.

What is closed and what is open, with the figures of the runs that each line names:

- RTL: the repair of commit 2c3579d holds `s_axis_tready` low at the edge after every
  beat with `tlast`, and after the DESCRIPTORS packet until the sequencer has checked every
  descriptor. The top-level testbench's refault case sends a legal job 0 to 7 idle cycles
  after each of 39 faults found on a packet's last beat: on the RTL before the repair, 102
  of the 250 groups of its first version (commit ff6a1e7) fail, and at commit 0112dd4 all
  252 groups pass. The testbench checks
  the interface document's figures for the ready window after a fault and for the delays
  of `done` and `error`. At commit 0112dd4 the 12 runs pass at 2 x 1 (and at 2 x 2 and on
  revision B's RTL), the workload takes 19,654 cycles x 2 PEs = 39,308 against 48,000,
  coverage is 99.4% of lines and 99.0% of branches, and the mutant bars are met (30 of 30,
  17 of 20 control) with the three survivors settled by unit cases and a proof (run
  rtl_0112dd4). The four-state reset check passes on both revisions' RTL. CI passes on a
  clean checkout of commit 4be27d3 in 26 minutes 56 seconds beside a router stage (run
  ci_4be27d3); the commits after it change the post-route stage, records and documents.
- Layout of the current RTL: run clean_2c3579d, `make signoff` of commit 2c3579d in a fresh
  clone, reached 0 overflow cells before the global-route repair, -172.7 ps of setup and -45.4 ps
  of hold after it, and 0 markers after pass 7 of the detailed route (105 min, 21.7 GB;
  runs/clean_2c3579d.rst). Its post-route stage stopped with EST-0104 the first time that
  it took route-stage port register steps out, and ran again from the detailed routes with
  the repair of commits d826baf and 3d2aec6: on the extracted wires its setup passes went
  from -170.2 ps to -27.0 ps, its hold view read -36.9 ps, and it kept the five balancing
  buffers of the register trunk, whose 1,698 sinks reach 364.5 ps but capture a path at
  -64.3 ps. Its post-route routing was in its second pass (16,313 markers after the first) when this
  was written, and
  its second repair, finish stage, sign-off runs, ECO and own checks have not run.
- Layout of the RTL of 5114408: revision A's final database, made by the flow at commit
  df0ad60 in a build folder that had grown over many runs, ends in SIGNOFF PASS (run
  signoff_c90ff85, 29 checks, and release_f82418b with the release bars), and revision B,
  routed by the ECO on it, too (runs signoff_eco_ca3e350 and release_eco_0fe9078), with
  every own check passing. A clean checkout did not rebuild those databases (run
  clean_256e463), and the flow was then made repeatable (runs/release_1_0.rst). The last
  iteration run of that RTL (iter_9e4de49) missed two own checks on its post-route
  database (insertion delay 351.2 ps, three port registers at 317.5 ps), and the two
  post-route changes that answer them (commits 014253d and 063e491) first run in a full
  build in run clean_2c3579d.

## Targets and measured results

Every figure names the commit and the run that made it; the runs are recorded in runs/.
The current RTL is that of commit 2c3579d and later; a figure marked "RTL of 5114408"
is of the RTL before it, and was not measured again.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| supernode cycles x array PEs (n = 15, r = 60) | at most 48,000 | 19,654 x 2 = 39,308 at 2 x 1 (10,339 x 4 = 41,356 at 2 x 2) | 0112dd4, rtl_0112dd4 (2 x 1); ff6a1e7, `CHOL_ARRAY_COLS=2 tests/bench/run.sh` (2 x 2) | met at RTL |
| top-level testbench, 12 runs | all pass | 12 of 12 at 2 x 1, the faults run with the refault case after it; 12 of 12 at 2 x 2 and on revision B's RTL | 0112dd4, rtl_0112dd4; ff6a1e7 and 0112dd4, `tests/bench/run.sh` | met at RTL |
| a job sent right after a fault (interface document, Faults, Done and error) | the job ends in done; error at most 4 cycles after the faulting beat (8 for fault 4); `s_axis_tready` low at the edge after a last beat; done and error low 3 cycles after a CONFIG | 252 of 252 refault groups pass: error at 4 cycles (faults 1, 2, 3, 5) and 5 to 8 (fault 4), `s_axis_tready` high at no edge after the faulting beat, error low at 3; on the RTL before commit 2c3579d, 102 of 250 groups fail | 0112dd4, rtl_0112dd4; ff6a1e7, refault_6163512 | met at RTL |
| coverage, lines and branches | 90% | 99.4% and 99.0% | 0112dd4, rtl_0112dd4 | met at RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 17 of 20 at 2 x 1. Survivors 103 and 110 are caught by unit cases, and 105 is proved to change no output (tests/mutants/run.sh at commit 2c3579d) | 0112dd4, rtl_0112dd4 | met at RTL |
| setup at SS, 900 MHz, OCV | WNS >= 0 signed off | current RTL: -167.0 ps on the extracted detailed routes and -27.0 ps after the post-route stage's repair passes, in its own view before routing (-172.7 ps after the global-route repair, on the return registers' paths into the lanes' adders); RTL of 5114408, 2 x 1: +31.1 ps by the sign-off run, worst from the diagonal unit's operand slot to its FMA input, and -121.6 ps on the detailed routes, from the return registers into the lanes' adders; 2 x 2: -91.0 ps | 2c3579d, clean_2c3579d; c90ff85, signoff_c90ff85; cf27e07, post_cf27e07; cf5392d, full_cf5392d | met on the RTL of 5114408; not yet signed off on the current RTL |
| hold at SS and FF | >= 0 signed off | current RTL: -34.2 ps on the extracted detailed routes and -36.9 ps in the post-route stage's hold view before routing (-45.4 ps after the global-route repair); RTL of 5114408, 2 x 1: +4.5 ps at FF and +21.5 ps at SS by the sign-off run; 2 x 2: -14.9 ps at FF | 2c3579d, clean_2c3579d; c90ff85, signoff_c90ff85; cf5392d, full_cf5392d | met on the RTL of 5114408; not yet signed off on the current RTL |
| scan enable in the shift mode | setup and hold >= 0 at SS and FF, 5 ns budget | current RTL: hold +9.0 ps at FF and +57.6 ps at SS, setup over 3.4 ns, on the clock tree database with the flow's wire estimates (a scratch script); not yet judged by a sign-off run. Not timed on the RTL of 5114408, whose shift constraints held `scan_en` at 1 | 2c3579d, clean_2c3579d | open |
| hold buffers (review finding R9) | 3,000 to 15,000 | current RTL: 6,388 at global route (4,581 at the tree, 1,807 in the global-route repair); RTL of 5114408, 2 x 1: 5,643 in the final block; 2 x 2: 9,418 | 2c3579d, clean_2c3579d; df0ad60, fix_df0ad60; cf5392d, full_cf5392d | met on the RTL of 5114408 |
| port budgets and constraints, both modes | sdc, constrained, exceptions | current RTL: pass on the global placement with `scan_en` free in the shift mode (`--early`); RTL of 5114408: pass on both revisions' final databases | 2c3579d, early_2c3579d; c90ff85, signoff_c90ff85; ca3e350, signoff_eco_ca3e350 | met before routing on the current RTL |
| netlist against RTL and synthesis | equiv, rtl, gatesim | current RTL: not yet run; RTL of 5114408, 2 x 1: all three pass on the final database (rtl: 46,037 compare points, 3 of them on 20,000 random cycles); 2 x 2: all three pass | c90ff85, signoff_c90ff85; cf5392d, full_cf5392d | met on the RTL of 5114408 |
| clock insertion delay | at most 350 ps at SS | current RTL: on the extracted detailed routes the post-route stage read bank 14's write registers at 370.9 ps and the register trunk's 1,698 sinks at up to 364.5 ps, over the cap; it swapped three late clock gates and kept the trunk's balancing buffers, whose sinks capture a path at -64.3 ps; the own check has not yet run on a routed database; RTL of 5114408, 2 x 1: 348.1 ps at bank 10's write data register, both modes, extracted wires (`scripts/check_insertion_delay.tcl`), 348.0 ps in revision B; 351.2 ps on the post-route database of the iteration run iter_9e4de49 | 2c3579d, clean_2c3579d; b26ed66, own checks; c90ff85, own checks (revision B); 9e4de49, iter_9e4de49 | met on the RTL of 5114408; open on the current RTL |
| clock slew | at most 60 ps | current RTL: not yet judged; RTL of 5114408, 2 x 1: 35.1 ps at TT by the sign-off run's clocks check; 2 x 2: 77.0 ps | c90ff85, signoff_c90ff85; cf5392d, full_cf5392d | met on the RTL of 5114408 |
| slew and capacitance | Liberty and SDC limits | current RTL: 1 slew miss in the post-route stage's hold view before routing (238 after the global-route repair); RTL of 5114408, 2 x 1: no miss on the final database by the sign-off run's electrical check; 2 x 2: 328 and 7 | 2c3579d, clean_2c3579d; c90ff85, signoff_c90ff85; cf5392d, full_cf5392d | met on the RTL of 5114408 |
| full sign-off run, both modes | SIGNOFF PASS | current RTL: not yet run; RTL of 5114408: revision A SIGNOFF PASS, 29 checks (run signoff_c90ff85, `--record`), and 30 with the release bars (run release_f82418b); revision B SIGNOFF PASS, 30 checks (run signoff_eco_ca3e350, `--record`), and 31 with the release bars (run release_eco_0fe9078) | c90ff85, signoff_c90ff85; f82418b, release_f82418b; ca3e350, signoff_eco_ca3e350; 0fe9078, release_eco_0fe9078 | met on the RTL of 5114408; open on the current RTL |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, own scripts pass | current RTL: run clean_2c3579d routed to 0 markers in its first detailed route; its post-route stage stopped once with EST-0104 and, mended, was routing when this was written. RTL of 5114408: the clean run clean_256e463 differed from the signed-off build from placement on and fails rebuilt, electrical and clocks at sign-off; the iteration run iter_9e4de49 (kept folder) missed the insertion cap (351.2 ps) and the port register window (3 at 317.5 ps) on its post-route database | 2c3579d, clean_2c3579d; 256e463, clean_256e463; 9e4de49, iter_9e4de49 | open |
| port registers' clock | 320 to 350 ps at SS | current RTL: the post-route stage took two route-stage port steps out (19 registers at 351.2 and 353.5 ps to 328.7 and 330.4 ps) and added 15 port buffers in its first round and none in its second, on the extracted wires; the own check has not yet run on a routed database; RTL of 5114408, 2 x 1: 0 of 265 outside, 324.1 to 345.9 ps, on the build behind the sign-off runs; 3 of 265 outside (317.5 ps) on the post-route database of run iter_9e4de49; 2 x 2: 17 of 266 outside | 2c3579d, clean_2c3579d; b26ed66, own checks; 9e4de49, iter_9e4de49; cf5392d, full_cf5392d | met on the RTL of 5114408; open on the current RTL |
| outline and utilization | 1.5:1 at 52% | 258.390 x 172.260 um, 1.500 at 52.0% with the 12,001 um2 of cells in the settings (current RTL: 12,024.3 um2 synthesized, the same outline) | 2c3579d, clean_2c3579d (floorplan stage); 8891fe1, ci_8891fe1 | met at floorplan |
| signal layers | M1 to M7 | current RTL: not yet checked; RTL of 5114408: signals on M2 to M7 only, on the final database (`scripts/check_outline.tcl`) | b26ed66, own checks | met on the RTL of 5114408 |
| global-route overflow | 0 | current RTL: 0 before repair and 1 after it; RTL of 5114408, 2 x 1: 0 before and after repair; 2 x 2: 0 | 2c3579d, clean_2c3579d; 2db17d8, full_2db17d8; 0ffd6c0, full_0ffd6c0 | met before repair on the current RTL; 1 overflow cell after repair |
| detailed-route violations | 0 | current RTL: 0 markers after pass 7 of the first detailed route (40,504 after pass 0); RTL of 5114408, 2 x 1: 0 after the incremental routes and in the sign-off routing check; 2 x 2: 28,222 | 2c3579d, clean_2c3579d; c90ff85, signoff_c90ff85; df0ad60, fix_df0ad60 | met on the RTL of 5114408; open on the current RTL |
| SLVT share | at most 25% | current RTL: not yet checked; RTL of 5114408, 2 x 1: 3.1% (3,340 of 107,145) on the final database | b26ed66, own checks | met on the RTL of 5114408 |
| scan shift and four-state reset | all eight chains shift, no unknown control output | 8 chains of 1,783 flops on the current RTL's scan stitch; SCAN SHIFT PASS on the final netlist of the RTL of 5114408 (not yet run on the current RTL); XCHECK PASS in 602 cycles on each revision's current RTL | 2c3579d, clean_2c3579d (global placement); b26ed66, own checks; 2c3579d, tests/xcheck/run.sh | four-state check met at RTL; scan shift met on the RTL of 5114408 |
| static IR drop | at most 3% per rail | current RTL: not yet run; RTL of 5114408, 2 x 1: 2.83% (19.8 mV) on VDD and 1.86% on VSS with the VDD band over the upper bank row, at 186.2 mW; 2 x 2: 5.82% and 7.45% | c90ff85, signoff_c90ff85; cf5392d, full_cf5392d | met on the RTL of 5114408 |
| timing models against the block | every port arc within 1 ps or 1%, each corner | current RTL: no views built yet; RTL of 5114408, revision A: 0 of 1,056 arcs beyond at SS, TT and FF (`scripts/check_views.tcl`), and the rebuilt check passed on the committed LEF and Liberty, which are that build's | b26ed66, own checks; c90ff85, signoff_c90ff85 | met on the RTL of 5114408 |
| cell count | 95,682 planned, the 2 x 1 synthesis (about 50,000 estimated before any synthesis) | current RTL: 95,739 synthesized, 107,666 after the global-route repair; RTL of 5114408: 95,682 synthesized at 2 x 1, 1.9 times the estimate, and 107,145 in the final block; 2 x 2: 121,525 and 137,256 | 2c3579d, clean_2c3579d; 5114408, synth_5114408; b26ed66, own checks; cf5392d, full_cf5392d | set from synthesis |
| revision B room | arbiter's neighbourhood below mean density | current RTL: not yet checked; RTL of 5114408, 2 x 1: 44.5% against a mean of 45.1% (`scripts/check_eco_room.tcl` on the final database, fill left out) | b26ed66, own checks | met on the RTL of 5114408 |
| DRC, LVS, antennas | clean | current RTL: not yet run; RTL of 5114408, 2 x 1: DRC clean in the judged rules of the windows drawn and LVS clean on the final database; antennas: not applicable, the kit has no antenna rules; 2 x 2: 23 of 26 rules failed, 889 shorts | c90ff85, signoff_c90ff85; cf5392d, full_cf5392d | met on the RTL of 5114408 |
| revision B (ECO) | same targets, 400 cells | current RTL: not yet built; RTL of 5114408, on revision A's final database: 338 added, 140 removed, 0 moved, cones equal on 4,096 patterns and by proof, 0 router markers, new logic +46.6 ps setup and +25.9 ps hold; sign-off: SIGNOFF PASS, 30 checks, frozen 10 of 10 and the ECO goal (338 of 400) among them; own checks all pass | df0ad60, eco_df0ad60; ca3e350, signoff_eco_ca3e350; c90ff85, own checks | met on the RTL of 5114408; open on the current RTL |

Open items, besides the misses in the table (a sign-off miss would also stand in
signoff/pending, which is now empty):

- Sign-off of the current RTL and release 1.0: run clean_2c3579d must reach SIGNOFF PASS
  for both revisions with every own check passing. Its sign-off runs will then fail the
  rebuilt check, because the committed LEF and Liberty are of the RTL of 5114408, and may
  fail the record check against runs/signoff.csv, which holds that RTL's figures. The
  views of a passing clean build must be committed and its figures recorded, a second
  clean build must give the same checksums, and both `--release` runs must pass. Until
  then no view is for hand-off.
- The scan enable in the shift mode is timed only since commit 2c3579d, and no sign-off run
  has judged it yet. The flow repairs its hold in the functional session, whose minimum
  input delay for `scan_en` is the shift mode's, and leaves its setup out there.
- Clock insertion and port registers on a rebuild (review finding C3): on the RTL of
  5114408 the iteration run iter_9e4de49 read 351.2 ps at bank 10's write registers and
  three port registers at 317.5 ps on its post-route database. The post-route steps that
  answer them, taking the tree builder's balancing buffer out above banks 0 and 10 (commit
  014253d) and judging every port register again after each round of steps (commit
  063e491), first ran in a full build in run clean_2c3579d. There the first took no buffer
  out, because the register trunk's sinks, at up to 364.5 ps on the extracted detailed
  routes, capture a path at -64.3 ps, and bank 14's write registers read 370.9 ps before
  the gate swap; the second added 15 port buffers and then none. The latest sinks on this
  RTL are later than on the RTL of 5114408, so the insertion cap is expected to be missed
  on this build; the tree builder's balancing of the trunks is the cause to work on. The
  placement estimates read the tree about 35 ps later than extraction at the median, by
  an amount that differs by branch.
- Repeatable stages: floorplan to global placement, placement at its pinned one thread,
  the clock-tree stage and global routing with its repair gave byte-identical databases in
  repeated runs (runs/release_1_0.rst). Detailed routing and the later stages have not yet
  been run twice from one input.
- Router stops: the flow routes again the nets whose wires end on a pin away from its
  access points before each router call, runs each router call in a process of its own and
  fails the stage on a router error. A whole clean build without a stop has not been seen.
- Setup margin and the return-path class (review finding C4): the return registers' paths
  into the lanes' adders are the worst on the global and detailed routes (-172.7 ps after
  the global-route repair of run clean_2c3579d), and they meet setup only through the
  lanes' leaves that the post-route stage delays, under an insertion cap that then leaves
  little room. The fix at the cause (floorplan or RTL) is a later job.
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
flow through global placement, `signoff run --early` on the placed database and the
floorplan check.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | the top-level testbench under Verilator, every run |
| `make model` | the reference model's self-checks and the test cases |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving a database in build/chol/ |
| `make congestion`, `make image` | global route of the placed block and its picture |
| `make cts`, `make route`, `make finish` | clock tree, global and detailed routing, fill, GDS and parasitics |
| `make post_route`, `make post_route_fix`, `make slew_fix` | the post-route stage on the extracted routes (clock adjustments, repair passes), the second repair on its routes, and the slew repair on the second repair's routes (clock and signal pins over the sign-off's slew limits, then hold and setup on the changed nets), each followed by the router in a process of its own and the extraction and timing of its routes in another; `make finish` runs all three |
| `make image-final` | picture of the routed block, build/chol/chol_final.png |
| `make signoff` | both revisions to GDS and their views (revision B by `make eco`), then `signoff run` on `signoff/chol.toml` and `signoff/chol_eco.toml` and the own checks of each, independent steps side by side where memory allows (flow/signoff.sh) |
| `make signoff-scripts` | the own checks alone: insertion delay in both modes, Vt share, port registers' clock, outline and layers, revision B room, the timing models' port arcs at each corner, scan shift simulation and the four-state reset simulation |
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
