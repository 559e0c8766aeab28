# Englewood-CHOL

Englewood-CHOL is the sliding-window sparse Cholesky solver of a drone visual-inertial
odometry SoC. It takes the window's reduced camera-IMU Hessian as a sequence of supernodes
in elimination-tree postorder on a 128-bit AXI4-Stream input and returns the Cholesky
factor on a 128-bit AXI4-Stream output, with a done and error pair for the flight
controller. Arithmetic is IEEE FP32 with round to nearest even and subnormals flushed.
The block, `chol`, is one flat ASAP7 design timed at 900 MHz, with 23 SRAM macros: a
descriptor table, two index-map macros, four update buffers and sixteen panel banks.

![Placed block](runs/chol_place.png)

The picture is the placed block (commit 38e50b1, run place_pins_over_banks, drawn by
`make image`): the sixteen panel banks in two rows of four facing pairs around the
crossbar's hub band, the update buffers against the west and east edges, the index maps
above the west pair, the descriptor table in the north-east corner, and the standard
cells in red. Its global route and first routing are in runs/route_38e50b1.rst.

![Routed block, 2 x 1 pass](runs/chol_final.png)

Revision A's routed final database (the flow at commit df0ad60, run fix_df0ad60, drawn by
`make image-final` at commit b26ed66 and reduced to 700 pixels and 64 colours), signal wires
over the cells, supply nets hidden. The incremental routes left no marker.

**Release 1.0 has not been made, and the block is not signed off by the requirements'
measure**, which asks for SIGNOFF PASS for both revisions from one `make signoff` on a clean
checkout. Both revisions end in **SIGNOFF PASS** on the final databases of the flow at
commit df0ad60 (runs signoff_c90ff85 and signoff_eco_ca3e350), every own check passes on
both (the clock insertion delay at 348.1 ps, 348.0 ps in revision B, against at most
350 ps), and both `--release` runs pass (runs release_f82418b and release_eco_0fe9078). But
the first clean run (clean_256e463) did not rebuild those databases: its placement came out
different, its post-route router stopped four times on pins without access points, and its
sign-off run failed rebuilt, electrical and clocks. No view is for hand-off.

The flow has since been made repeatable and its router calls robust (runs/release_1_0.rst):
placement runs at one thread without the one step whose result moved with the process's
memory layout, every OpenROAD stage runs under a fixed environment at pinned thread counts,
each router call after a repair runs in a process of its own and fails its stage on an
error, and the nets whose wires end on a pin away from its access points, the cause of the
router's stops, are routed again before it runs. The post-route clock adjustments time each
step on the database being built. The latest iteration run (iter_9e4de49, kept folder, not a
clean checkout) adds the tree stage's move of leaf parents that stand far from their leaf
buffers: the stream input registers, 392.4 ps on the detailed routes of the run before
(iter_f059027), read at most 349.0 ps. Its post-route stage routed in one call to zero
markers (setup +17.6 ps, hold -4.7 ps at FF), but the clock still misses two own checks on
its routed database: bank 10's write registers at 351.2 ps against the 350 ps cap, and three
stream output port registers at 317.5 ps against the 320 ps floor. Its second repair ended at
setup +31.6 ps and hold +2.1 ps, and revision B's ECO routed in one call to zero markers with
its arbiter equal to revision B; its sign-off runs had not ended when this was written. Two
post-route changes answer the two misses and have run only to the stage's repaired database
on that run's routes: a step that takes the tree builder's balancing buffer out in front of
banks 0 and 10 (commit 014253d; those write registers from 349.8 to 312.3 ps), and a new
judgement of every port register after each round of port steps (commit 063e491; the three
registers took a step of their own). They wait for the next full run.

RTL freeze is declared at commit 5114408 for the 2 x 1 array (`ARRAY_COLS` = 1), whose
synthesis measures 95,682 cells and 12,001 um2 of standard cells
(runs/trial_synthesis.rst). The flow builds its outline of 258.390 x 172.260 um from it at
52% and 1.5:1 (the specification's floorplan section). From then on an RTL change needs a
reason from a report, a review finding or a failing test, written in its commit. One such
change, a decoded return select for the worst setup path (commit 202e88b), made global
routing fail and was taken out again (commit 97fd0b3, runs/return_select.rst), so the RTL
at the head of main is that of commit 5114408. The earlier freeze at commit f7cf7af was of
the 2 x 2 array.

What is closed and what is open, with the figures of the runs that each line names:

- Closed at RTL: the 2 x 1 array passes the top-level testbench, the unit testbenches
  and the reference model, the workload takes 19,654 cycles x 2 PEs = 39,308 against
  48,000, coverage is 99.4% of lines and 99.0% of branches, and the mutant bars are met
  (30 of 30, 17 of 20 control) with every survivor settled by a test or a proof (run
  signoff_0ffd6c0). CI passes on a clean checkout of commit 3993f83 in 18 minutes 54
  seconds beside a router (run ci_3993f83), of commit 9e4de49 in 17 minutes 0 seconds
  (run ci_9e4de49), of commit 30f7584, with the fixed stage environment, in
  18 minutes 4 seconds (run ci_30f7584), and of commit 54726ce in 17 minutes 58 seconds
  (run ci_54726ce).
- Revision A's final database is made by the flow at commit df0ad60: the detailed routes
  of run full_2db17d8, the post-route stage with its clock adjustments and repeated reads
  of the extracted wires (run post_cf27e07), a second repair on those routes that leaves
  the tree alone (run fix_df0ad60), and at the finish stage the RTL names of the widened
  register arrays and the VDD band over the upper bank row
  (runs/post_route_clock_adjust.rst). The post-route stage no longer taps the tree's trunk
  for the return registers: it delays the lanes' adder leaves that capture their paths,
  swaps the late clock gates to the super-low threshold voltage variant, and delays only
  the read enable registers whose setup slack is under 140 ps. Setup is +31.1 ps at SS and
  hold +4.5 ps at FF. Its sign-off run at commit c90ff85 (run signoff_c90ff85, `--record`)
  ends in SIGNOFF PASS with 29 checks passing, and `make signoff-scripts` at commit b26ed66
  passes every own check.
- Revision B, routed by the ECO stage on that database (run eco_df0ad60,
  runs/eco_trial.rst): 338 cells added, 140 removed, none moved, the arbiter's cones proved
  equal to revision B, 0 router markers, new logic +46.6 ps setup and +25.9 ps hold, block
  +31.0 ps setup at SS and +4.2 ps hold at FF. Its sign-off run at commit ca3e350 (run
  signoff_eco_ca3e350, `--record`) ends in SIGNOFF PASS with 30 checks passing, frozen
  (10 of 10) and the 400-cell goal (338) among them, and `make signoff-scripts-eco` at
  commit c90ff85 passes every own check.
- Release: `signoff run signoff/chol.toml --release` at commit f82418b ends in SIGNOFF
  PASS with 30 checks and the release bars applied (run release_f82418b), and `signoff run
  signoff/chol_eco.toml --release` at commit 0fe9078 with 31 (run release_eco_0fe9078).
  `make signoff` at commit 06a4ca9 on the build folder that matches the checkout passes
  (SIGNOFF PASS, 30 checks, every own check passing). Open: `make signoff` from a clean
  checkout (run clean_256e463) differed from the build behind these figures from placement
  on and fails rebuilt, electrical and clocks at sign-off (runs/release_1_0.rst), so release
  1.0 has not been made.
  `make signoff` now builds and judges revision B as well.

## Targets and measured results

Every figure names the commit and the run that made it; the runs are recorded in runs/.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| supernode cycles x array PEs (n = 15, r = 60) | at most 48,000 | 19,654 x 2 = 39,308 at 2 x 1 (10,339 x 4 = 41,356 at 2 x 2) | 0ffd6c0, signoff_0ffd6c0 (RTL bench); 5114408, signoff_rtl | met at RTL |
| top-level testbench, 12 runs | all pass | 12 of 12 at 2 x 1, and at 2 x 2 with `CHOL_ARRAY_COLS=2` | 5114408, signoff_rtl; 67b9abf | met at RTL |
| coverage, lines and branches | 90% | 99.4% and 99.0% | 0ffd6c0, signoff_0ffd6c0; 5114408, signoff_rtl | met at RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 17 of 20 at 2 x 1. Survivors 103 and 110 are caught by unit cases, and 105 is proved to change no output | 0ffd6c0, signoff_0ffd6c0; 5114408, signoff_rtl | met at RTL |
| setup at SS, 900 MHz, OCV | WNS >= 0 signed off | 2 x 1: +31.1 ps by the sign-off run, worst from the diagonal unit's operand slot to its FMA input; +20.5 ps on the database before, whose post-route stage tapped the trunk for the return registers; -121.6 ps on the detailed routes, from the return registers into the lanes' adders; 2 x 2: -91.0 ps | c90ff85, signoff_c90ff85; 1a00feb, signoff_1a00feb; cf27e07, post_cf27e07; cf5392d, full_cf5392d | met |
| hold at SS and FF | >= 0 signed off | 2 x 1: +4.5 ps at FF, +21.5 ps at SS, by the sign-off run after the second repair; -0.7 ps at FF after the post-route stage without it; 2 x 2: -14.9 ps at FF | c90ff85, signoff_c90ff85; cf27e07, post_cf27e07; cf5392d, full_cf5392d | met |
| hold buffers (review finding R9) | 3,000 to 15,000 | 2 x 1: 5,643 in the final block after the second repair (4,541 after the tree, 894 at global route); 2 x 2: 9,418 | df0ad60, fix_df0ad60; 2db17d8, full_2db17d8; cf5392d, full_cf5392d | met |
| port budgets and constraints, both modes | sdc, constrained, exceptions | pass on revision A's final database in both modes, and on revision B's | c90ff85, signoff_c90ff85; ca3e350, signoff_eco_ca3e350 | met |
| netlist against RTL and synthesis | equiv, rtl, gatesim | 2 x 1: all three pass on the final database, whose finish stage gives the widened arrays' flops their RTL names (rtl: 46,037 compare points, 3 of them on 20,000 random cycles); 2 x 2: all three pass | c90ff85, signoff_c90ff85; ca43a0a, rtl_renamed; cf5392d, full_cf5392d | met |
| clock insertion delay | at most 350 ps at SS | 2 x 1: 348.1 ps at bank 10's write data register, both modes, extracted wires (`scripts/check_insertion_delay.tcl`), 348.0 ps in revision B; 377.3 ps on the database before, whose trunk tap for the return registers made 270 sinks late and whose read enable steps at banks 0 to 4 were not needed; 394.7 ps at u_stream_in.beat[3] on the post-route database of the iteration run of the repeatable flow, 392.4 ps on its detailed routes; with the leaf parents moved, 351.2 ps at bank 10's write data register on the post-route database (stream input at most 349.0 ps on the detailed routes) | b26ed66, own checks; c90ff85, own checks (revision B); 1a00feb, own checks; f059027, iter_f059027; 9e4de49, iter_9e4de49 | met on the build behind the sign-off runs; missed on the rebuild |
| clock slew | at most 60 ps | 2 x 1: 35.1 ps at TT by the sign-off run's clocks check; 2 x 2: 77.0 ps | c90ff85, signoff_c90ff85; cf5392d, full_cf5392d | met |
| slew and capacitance | Liberty and SDC limits | 2 x 1: no miss on the final database, by the sign-off run's electrical check; 142 slew and 2 capacitance misses on the detailed routes; 2 x 2: 328 and 7 | c90ff85, signoff_c90ff85; 2db17d8, signoff_2db17d8; cf5392d, full_cf5392d | met |
| full sign-off run, both modes | SIGNOFF PASS | revision A: SIGNOFF PASS, 29 checks (run signoff_c90ff85, `--record`), and 30 with the release bars (run release_f82418b); revision B: SIGNOFF PASS, 30 checks (run signoff_eco_ca3e350, `--record`), and 31 with the release bars (run release_eco_0fe9078); 2 x 2: SIGNOFF OPEN | c90ff85, signoff_c90ff85; f82418b, release_f82418b; ca3e350, signoff_eco_ca3e350; 0fe9078, release_eco_0fe9078; cf5392d, full_cf5392d | met |
| `make signoff` from a clean checkout | SIGNOFF PASS at every level, own scripts pass | latest iteration run (iter_9e4de49, kept folder, not a clean checkout): global-route repair -113.1 ps setup and -29.5 ps hold, detailed route 0 markers, post-route routing in one call to 0 markers, setup +17.6 ps and hold -4.7 ps before the second repair; insertion delay 351.2 ps and 3 port registers at 317.5 ps on the post-route database. Iteration run before it (iter_f059027): insertion delay 394.7 ps. First clean run not met: placement differed from the build above (36,557 against 36,558 mirrored cells), the post-route stage left 9,018 routing markers after four router stops on pins without access points, the second repair took them to zero (setup +21.0 ps, hold +4.2 ps), and the sign-off run fails rebuilt, electrical (3 slew misses) and clocks (clock slew 180.8 ps, port register skew 67.1 ps) | 9e4de49, iter_9e4de49; f059027, iter_f059027; 256e463, clean_256e463 | missed |
| port registers' clock | 320 to 350 ps at SS | 2 x 1: 0 of 265 outside, 324.1 to 345.9 ps; 3 of 265 outside (317.5 to 317.6 ps, stream output data registers on a leaf whose other two port registers took a step) on the post-route database of run iter_9e4de49; 12 of 265 outside before the post-route stage aimed at the own check's midpoint arrival; 2 x 2: 17 of 266 outside | b26ed66, own checks; 9e4de49, iter_9e4de49 (own check run on the post-route database); ca43a0a, signoff_ca43a0a; cf5392d, full_cf5392d | met on the build behind the sign-off runs; missed on the rebuild |
| outline and utilization | 1.5:1 at 52% | 258.390 x 172.260 um, 1.500 at 52.0% with the 12,001 um2 of synthesized cells; die 46,389 um2 against the 46,400 um2 goal | 8891fe1, ci_8891fe1 (floorplan stage) | met at floorplan |
| signal layers | M1 to M7 | signals on M2 to M7 only, on the final database (`scripts/check_outline.tcl`) | b26ed66, own checks | met |
| global-route overflow | 0 | 2 x 1: 0 before and after repair; 2 x 2: 0 | 2db17d8, full_2db17d8; 0ffd6c0, full_0ffd6c0 | met on a first-pass layout |
| detailed-route violations | 0 | 2 x 1: 0 after the post-route stage's and the second repair's incremental routes and 0 in the sign-off routing check; 0 after pass 7 of the first route (40,559 after pass 0); 2 x 2: 28,222 | c90ff85, signoff_c90ff85; df0ad60, fix_df0ad60; 2db17d8, full_2db17d8 | met |
| SLVT share | at most 25% | 2 x 1: 3.1% (3,340 of 107,145) on the final database | b26ed66, own checks | met |
| scan shift and four-state reset | all eight chains shift, no unknown control output | 8 chains of 1,783 flops, each inverting, SCAN SHIFT PASS on the final netlist; XCHECK PASS in 602 cycles on each revision's RTL | b26ed66, own checks; 2c3579d, tests/xcheck/run.sh (revision A's RTL) | met |
| static IR drop | at most 3% per rail | 2 x 1: 2.83% (19.8 mV) on VDD and 1.86% on VSS with the VDD band over the upper bank row, at 186.2 mW; 3.08% on VDD without the band; 2 x 2: 5.82% and 7.45% | c90ff85, signoff_c90ff85; ca43a0a, signoff_ca43a0a; cf5392d, full_cf5392d | met |
| timing models against the block | every port arc within 1 ps or 1%, each corner | revision A: 0 of 1,056 arcs beyond at SS, TT and FF (`scripts/check_views.tcl`, worst +2.13 ps at 40 fF, within 1%), and the rebuilt check passes on the committed LEF and Liberty | b26ed66, own checks; c90ff85, signoff_c90ff85 | met |
| cell count | 95,682 planned, the 2 x 1 synthesis (about 50,000 estimated before any synthesis) | 95,682 synthesized at 2 x 1, 1.9 times the estimate, and 107,145 in the final block after the second repair; 2 x 2: 121,525 synthesized, 137,256 in the final block | 5114408, synth_5114408; b26ed66, own checks; cf5392d, full_cf5392d | set from synthesis |
| revision B room | arbiter's neighbourhood below mean density | 2 x 1: 44.5% against a mean of 45.1% (`scripts/check_eco_room.tcl` on the final database, fill left out) | b26ed66, own checks | met |
| DRC, LVS, antennas | clean | 2 x 1: DRC clean in the judged rules of the windows drawn and LVS clean on the final database; antennas: not applicable, the kit has no antenna rules; 2 x 2: 23 of 26 rules failed, 889 shorts | c90ff85, signoff_c90ff85; cf5392d, full_cf5392d | met |
| revision B (ECO) | same targets, 400 cells | on revision A's final database: 338 added, 140 removed, 0 moved, cones equal on 4,096 patterns and by proof, 0 router markers, new logic +46.6 ps setup and +25.9 ps hold; sign-off: SIGNOFF PASS, 30 checks, frozen 10 of 10 and the ECO goal (338 of 400) among them, setup +31.0 ps, hold +5.0 ps; own checks all pass (insertion delay 348.0 ps, chain 5 of 1,786 flops) | df0ad60, eco_df0ad60; ca3e350, signoff_eco_ca3e350; c90ff85, own checks | met |

Open items, besides the misses in the table (a sign-off miss would also stand in
signoff/pending, which is now empty):

- Release 1.0 and sign-off by the requirements' measure: `make signoff` from a clean
  checkout must give SIGNOFF PASS for both revisions with every own script passing, and a
  second clean build must give the same checksums. Its first run (clean_256e463,
  runs/release_1_0.rst) diverged at placement, left 9,018 markers in the post-route stage,
  and fails rebuilt, electrical and clocks at sign-off. Until a clean run passes, no view is
  for hand-off.
- Clock insertion on a rebuild (review finding C3): the iteration run iter_f059027 read
  394.7 ps at `u_stream_in.beat[3]`, behind a fifth-level tree net whose driver stood 69 um
  off its eight leaf buffers. The tree stage now moves such leaf parents to their loads, and
  in run iter_9e4de49 the stream input registers read at most 349.0 ps on the detailed
  routes; the latest sinks are then bank 10's write registers, 355.7 ps on the detailed
  routes and 351.2 ps on the post-route database after the gate swap, over the 350 ps cap.
  The post-route step that takes the tree builder's balancing buffers out above late sinks
  (commit 014253d) took them to 312.3 ps in a trial on that database, with the latest sink
  then at 347.7 ps on the register trunk, whose six balancing buffers it keeps because its
  sinks capture a path at -71.4 ps; it has not yet run in a full build. The tree builder's
  balancing sets the tree's latest sinks (six delay buffers in series on the register
  trunk), and the placement estimates read the tree 35 ps later than extraction at the
  median, by an amount that differs by branch.
- Port registers on a rebuild: three stream output data registers read 317.5 ps on the
  post-route database of run iter_9e4de49, against at least 320 ps. The post-route stage put
  a step in front of the two other port registers of their leaf net and did not judge the
  three left on the lighter net, which its own view already put at 314.0 ps. The stage now
  judges every port register again after each round of steps (commit 063e491): in
  its run to the repaired database on that run's routes (run post_rounds), the three took a
  step of their own in a second round (337.9 ps in its view), and a third round added none.
  Not yet routed in a full run.
- Repeatable stages: floorplan to global placement give byte-identical databases from one
  input, across folders and environments, and so do placement at its pinned one thread and
  the clock-tree stage in one folder. Placement's optimize_mirroring moved with the process's
  memory layout (one more environment variable, or a longer folder name, gave another
  database), so the flow no longer runs it, and placement is then byte-identical across
  path lengths (runs/release_1_0.rst). Every OpenROAD stage runs under a fixed environment
  (flow/openroad.sh) at pinned thread counts. The clock-tree stage gave one database in three
  runs, and global routing with its repair gave byte-identical databases in two folders,
  with and without the fixed environment (run iter_9e4de49). Detailed routing and the later
  stages have not yet been run twice from one input.
- The router's stops on pins without access points (DRT-1231) are traced to wires of the
  first detailed route that end on a pin's shape away from its access points, not to the
  repair's placement; the flow routes those nets again before each router call, runs each
  router call in a process of its own and fails the stage on a router error
  (runs/release_1_0.rst). Runs iter_f059027 and iter_9e4de49 routed the post-route stage in
  one call to zero markers (62 such nets among 2,405 in the latter, 37 min, 22.0 GB). Not
  yet seen: a whole clean build without a stop.
- Insertion delay margin: the latest sink, bank 10's write data register, reads 348.1 ps,
  1.9 ps under the cap (own check at commit b26ed66), behind a clock gate that the
  post-route stage already swapped to the super-low threshold voltage variant.
- Setup margin and the return-path class (review finding C4): the worst path runs from the
  diagonal unit's operand slot to its FMA input (+31.1 ps, run signoff_c90ff85); the return
  registers' paths into the lanes' adders, -236.2 ps on global routes and -121.6 ps on the
  detailed routes (run full_2db17d8), meet setup only through the lanes' leaves delayed
  after routing, under an insertion cap that then leaves little room. The fix at the cause
  (floorplan or RTL) is a later job. The
  RTL change that joins the forwarded sums apart from the bank word (branch operand-select,
  commit c83ed1e, run opsel_c83ed1e) is not on main.
- The macro clock buffers are now centred on a VDD via stack at the clock-tree stage (2.50%
  static drop in the trial of runs/ir_band.rst), and the repair views' net-name escaping is
  mended; both final databases above were made without either. The post-route stage's last
  repair view read -20.9 ps where its routes read +19.4 ps, 95 ps of the difference on the
  worst path from three resized drivers whose nets the incremental route made shorter
  (runs/post_route_clock_adjust.rst, `scripts/trace_pass_view.tcl`).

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
| `make post_route`, `make post_route_fix` | the post-route stage on the extracted routes (clock adjustments, repair passes) and the second repair on its routes, each followed by the router in a process of its own and the extraction and timing of its routes in another; `make finish` runs both |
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
