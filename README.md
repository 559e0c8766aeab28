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

The routed 2 x 1 block of run full_2db17d8 (commit 2db17d8, drawn by `make image-final`
and reduced to 700 pixels and 64 colours), signal wires over the cells, supply nets hidden.
Detailed routing left no marker.

The block is **not signed off**. RTL freeze is declared at commit 5114408 for the 2 x 1
array (`ARRAY_COLS` = 1), whose synthesis measures 95,682 cells and 12,001 um2 of standard
cells (runs/trial_synthesis.rst). The flow builds its outline of 258.390 x 172.260 um from
it at 52% and 1.5:1 (the specification's floorplan section). From then on an RTL change
needs a reason from a report, a review finding or a failing test, written in its commit.
One such change, a decoded return select for the worst setup path (commit 202e88b), made
global routing fail and was taken out again (commit 97fd0b3, runs/return_select.rst), so
the RTL at the head of main is that of commit 5114408. The earlier freeze at commit f7cf7af
was of the 2 x 2 array.

What is closed and what is open, with the figures of the runs that each line names:

- Closed at RTL: the 2 x 1 array passes the top-level testbench, the unit testbenches
  and the reference model, the workload takes 19,654 cycles x 2 PEs = 39,308 against
  48,000, coverage is 99.4% of lines and 99.0% of branches, and the mutant bars are met
  (30 of 30, 17 of 20 control) with every survivor settled by a test or a proof (run
  signoff_0ffd6c0). CI passes on a clean checkout of commit eb0a4a7 in 14 minutes (run
  ci_eb0a4a7).
- Closed on a routed 2 x 1 block: with the clock trunks' rule at the default width and
  double spacing, detailed routing converges (42,629 markers to 1 in run full_0ffd6c0,
  40,559 to 0 in run full_2db17d8). The full sign-off run on the final database of run
  full_2db17d8 (run signoff_2db17d8, runs/full_2db17d8.rst) found routing, the judged DRC
  rules and LVS clean, clock slew at 36.6 ps and the revision B room below the mean
  density. That database is revision A's best so far, and the hand-off views of revision
  A under views/chol/ are built from it.
- Open on that database: setup misses by 121.6 ps at SS on the path from the crossbar's
  return register through the bank decode to the lanes' adders, hold by 11.6 ps at FF at
  the s_axis_tdata port registers, 142 pins miss the slew limit and 2 the capacitance
  limit, the static drop is 3.08% on VDD, the insertion delay is 352.7 ps (2.7 ps over),
  24 of 265 port registers are clocked below 320 ps, and the rtl check fails (run
  signoff_2db17d8).
- The post-route stage now repairs on the extracted wires and routes the changed nets and
  every scan enable net again (runs/post_route_2db17d8.rst). On the routes of run
  full_2db17d8 it brought setup to -71.0 ps with 18 endpoints, hold to +3.6 ps at FF and
  the slew and capacitance misses to none (run signoff_bfe8aed). Its incremental router,
  though, wrote the wires of the nets it did not route back without their patches, and
  that database fails routing (48,188 violations), DRC and LVS, so it is not a candidate.
  Each miss of that run stands in signoff/pending with its figure.
- The rtl check failure is a naming fault, not a logic one: synthesis widened register
  arrays and renamed their flops. The synthesis at the head of main keeps the RTL's names,
  and its netlist passes the check on a database without layout (run rtlq_fix,
  runs/rtl_names.rst). Its first layout trial, at 4 threads, reached only global routing and
  read -342.2 ps there after repair against -137.1 ps in run full_2db17d8 at 8 threads
  (run rtlfix_a558dbf), so the next full pass at 8 threads has to show which of the two
  changes costs that.
- Revision B passes the testbench as RTL. Its ECO stage has now routed it on the final
  database of run full_2db17d8 (run eco_a1c42ac, runs/eco_trial.rst): 338 cells added,
  141 removed, none moved, the arbiter's cones proved equal to revision B, 0 router
  markers, and the new logic at -1.6 ps setup and +25.7 ps hold on the routed block. The
  frozen check passes (run signoff_eco_a1c42ac). Its router drops the patches of the
  untouched nets as the post-route stage's does, so its routing, DRC and LVS were not
  run, and revision B has no sign-off run.

## Targets and measured results

Every figure names the commit and the run that made it; the runs are recorded in runs/.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| supernode cycles x array PEs (n = 15, r = 60) | at most 48,000 | 19,654 x 2 = 39,308 at 2 x 1 (10,339 x 4 = 41,356 at 2 x 2) | 0ffd6c0, signoff_0ffd6c0 (RTL bench); 5114408, signoff_rtl | met at RTL |
| top-level testbench, 12 runs | all pass | 12 of 12 at 2 x 1, and at 2 x 2 with `CHOL_ARRAY_COLS=2` | 5114408, signoff_rtl; 67b9abf | met at RTL |
| coverage, lines and branches | 90% | 99.4% and 99.0% | 0ffd6c0, signoff_0ffd6c0; 5114408, signoff_rtl | met at RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 17 of 20 at 2 x 1. Survivors 103 and 110 are caught by unit cases, and 105 is proved to change no output | 0ffd6c0, signoff_0ffd6c0; 5114408, signoff_rtl | met at RTL |
| setup at SS, 900 MHz, OCV | WNS >= 0 signed off | 2 x 1: -121.6 ps, TNS -2.14 ns, 69 endpoints, by the sign-off run, from the crossbar's return register to a lane's adder; -71.0 ps, TNS -0.29 ns, 18 endpoints after the post-route repair, on a database that fails routing (run signoff_bfe8aed); 2 x 2: -91.0 ps | 2db17d8, signoff_2db17d8; 88320e4, signoff_bfe8aed; cf5392d, full_cf5392d | open |
| hold at SS and FF | >= 0 signed off | 2 x 1: -11.6 ps at FF (27 endpoints), -8.4 ps at TT, -3.9 ps at SS, from s_axis_tdata to its port registers, by the sign-off run; +3.6 ps at FF, +11.9 ps at TT and +21.3 ps at SS after the post-route repair (run signoff_bfe8aed); 2 x 2: -14.9 ps at FF | 2db17d8, signoff_2db17d8; 88320e4, signoff_bfe8aed | open: met only on the post-route database |
| hold buffers (review finding R9) | 3,000 to 15,000 | 2 x 1: 5,414 in the final block (4,541 after the tree, 894 at global route), 5,515 after the post-route repair; 2 x 2: 9,418 | 2db17d8, full_2db17d8; bfe8aed, post_bfe8aed; cf5392d, full_cf5392d | met |
| port budgets and constraints, both modes | sdc, constrained, exceptions | pass on the routed 2 x 1 block in both modes | 2db17d8, signoff_2db17d8 | met on a first-pass layout |
| netlist against RTL and synthesis | equiv, rtl, gatesim | 2 x 1: equiv and gatesim pass; rtl fails at 3,085 of 14,084 registers, because synthesis renamed the flops of widened register arrays; the synthesis of commit a558dbf keeps the names, and its netlist passes rtl without layout (14,280 of 14,283 proved, 3 by random runs); 2 x 2: all three pass | 2db17d8, signoff_2db17d8; a558dbf, rtlq_fix; cf5392d, full_cf5392d | open: rtl, until a layout is built from commit a558dbf |
| clock insertion delay | at most 350 ps at SS | 2 x 1: 352.7 ps at bank 10's write data registers, extracted wires, both modes (`scripts/check_insertion_delay.tcl`); 332.4 ps in run full_0ffd6c0 | 2db17d8, full_2db17d8; 0ffd6c0, full_0ffd6c0 | open: 2.7 ps over |
| clock slew | at most 60 ps | 2 x 1: 36.6 ps at most, by the sign-off run (132.7 ps in run signoff_0ffd6c0); 2 x 2: 77.0 ps | 2db17d8, signoff_2db17d8; 0ffd6c0, signoff_0ffd6c0; cf5392d, full_cf5392d | met on a first-pass layout |
| slew and capacitance | Liberty and SDC limits | 2 x 1: 142 slew misses at SS (worst 706 ps against 320 ps) and 2 capacitance misses without post-route repair; none after it (run signoff_bfe8aed); 2 x 2: 328 and 7 | 2db17d8, signoff_2db17d8; 88320e4, signoff_bfe8aed; cf5392d, full_cf5392d | open: met only on the post-route database |
| full sign-off run, both modes | SIGNOFF PASS | 2 x 1: SIGNOFF FAIL on the detailed routes, 21 checks pass, rtl fails, ir, slack and electrical open (run signoff_2db17d8); SIGNOFF FAIL after the post-route stage, 21 pass, routing, drc and lvs fail from the lost patches, rtl, ir and slack open (run signoff_bfe8aed); 2 x 2: SIGNOFF OPEN | 2db17d8, signoff_2db17d8; 88320e4, signoff_bfe8aed; cf5392d, full_cf5392d | open |
| port registers' clock | 320 to 350 ps at SS | 2 x 1: 24 of 265 outside, 313.8 to 342.7 ps on extracted wires; 12 of 265 outside, 317.4 to 342.8 ps, after the post-route stage; 2 x 2: 17 of 266 outside | 2db17d8, full_2db17d8; bfe8aed, post_bfe8aed; cf5392d, full_cf5392d | open |
| outline and utilization | 1.5:1 at 52% | 258.390 x 172.260 um, 1.500 at 52.0% with the 12,001 um2 of synthesized cells; die 46,389 um2 against the 53,200 um2 goal | 8891fe1, ci_8891fe1 (floorplan stage) | met at floorplan |
| signal layers | M1 to M7 | signals on M2 to M7 only, on the final database (`scripts/check_outline.tcl`) | 2db17d8, full_2db17d8 | met on a first-pass layout |
| global-route overflow | 0 | 2 x 1: 0 before and after repair; 2 x 2: 0 | 2db17d8, full_2db17d8; 0ffd6c0, full_0ffd6c0 | met on a first-pass layout |
| detailed-route violations | 0 | 2 x 1: 0 after pass 7 (40,559 after pass 0), and 0 in the sign-off routing check; the post-route stage's router ended at 0 markers, but the sign-off routing check found 48,188 violations on the nets it wrote back (run signoff_bfe8aed); 2 x 2: 28,222 | 2db17d8, full_2db17d8 and signoff_2db17d8; 88320e4, signoff_bfe8aed | met on the detailed routes, open after the post-route stage |
| SLVT share | at most 25% | 2 x 1: 2.9% (3,133 of 106,704) on the final database | 2db17d8, full_2db17d8 | met on a first-pass layout |
| scan shift and four-state reset | all eight chains shift, no unknown control output | 8 chains of 1,783 flops, each inverting, SCAN SHIFT PASS; XCHECK PASS in 602 cycles, on the final netlist | 2db17d8, full_2db17d8; 0ffd6c0, full_0ffd6c0 | met on a first-pass layout |
| static IR drop | at most 3% per rail | 2 x 1: 3.08% (21.6 mV) on VDD at clkbuf_macro_4 on the top edge, at 186.0 mW; 2.85% with BUFx4 macro clock buffers (run signoff_0ffd6c0); 2 x 2: 5.82% and 7.45% | 2db17d8, signoff_2db17d8; 0ffd6c0, signoff_0ffd6c0; cf5392d, full_cf5392d | open: VDD by 0.08 point |
| timing models against the block | every port arc within 1 ps or 1%, each corner | 0 of 1,056 arcs beyond, worst +1.75 ps at SS, +1.78 ps at TT, +1.74 ps at FF (`scripts/check_views.tcl`); the rebuilt check passes on the committed LEF and Liberty | 88320e4, views_88320e4 and rebuilt_2db17d8 on the final database of run full_2db17d8 | met on a first-pass layout |
| cell count | 95,682 planned, the 2 x 1 synthesis (about 50,000 estimated before any synthesis) | 95,682 synthesized at 2 x 1, 1.9 times the estimate, and 106,704 in the final block; 2 x 2: 121,525 synthesized, 137,256 in the final block | 5114408, synth_5114408; 2db17d8, full_2db17d8; cf5392d, full_cf5392d | set from synthesis |
| revision B room | arbiter's neighbourhood below mean density | 2 x 1: 44.4% against a mean of 44.9% with the arbiter padded by 4 sites (`scripts/check_eco_room.tcl` on the final database, fill left out); 47.5% against 45.3% with 2 sites (run full_0ffd6c0) | 2db17d8, full_2db17d8; 0ffd6c0, full_0ffd6c0 | met on a first-pass layout |
| DRC, LVS, antennas | clean | 2 x 1: DRC 0 markers in the judged rules of the windows drawn, LVS clean, on the detailed routes; after the post-route stage 27,364 DRC markers in 7 judged rules and 13 wires missing from the GDS (run signoff_bfe8aed); antennas: not applicable, the kit has no antenna rules; 2 x 2: 23 of 26 rules failed, 889 shorts | 2db17d8, signoff_2db17d8; 88320e4, signoff_bfe8aed; cf5392d, full_cf5392d | met on the detailed routes, open after the post-route stage |
| revision B (ECO) | same targets, 400 cells | on the final database of run full_2db17d8: 338 added, 141 removed, 0 moved, cones equal on 4,096 patterns and by proof, 0 router markers, new logic -1.6 ps setup and +25.7 ps hold on the routed block, frozen check PASS; routing, DRC and LVS not run (the router drops the untouched nets' patches) | a1c42ac, eco_a1c42ac and signoff_eco_a1c42ac; 0ffd6c0, eco_0ffd6c0 | open: no sign-off run |

Open items, besides the misses in the table (each sign-off miss also stands in
signoff/pending):

- The worst setup path runs from the crossbar's return register through the bank decode
  to the lanes' adders (-121.6 ps in run signoff_2db17d8, -71.0 ps after the post-route
  repair). After that repair its launch clock arrives at 338.1 ps and its capture clock at
  283.9 ps, so 54 ps of the miss is skew between the two registers. Registering the
  decoded select made global routing fail and was taken out (runs/return_select.rst).
- The post-route stage's incremental router writes back the wires of nets that it does not
  route without their patches (runs/post_route_2db17d8.rst). Until the stage keeps those
  wires, its database fails routing, DRC and LVS. Routing the whole block again cleared
  that but read 53 ps worse on setup (run post_b053faa).
- The tree's latest leaf lies in a gated branch of the panel banks' write registers,
  and the extracted insertion delay follows the placement: 332.4 ps in run full_0ffd6c0,
  352.7 ps in run full_2db17d8. A step that raised late clock gates made the tree later
  on one placement and was taken out (runs/return_select.rst).
- The synthesis at the head of main (commit a558dbf) keeps register names for the rtl
  check, and no layout has been built from it.
- The proof that mutant 91 of the stream input changes no output passed in 542 s at
  commit abe9bee and was undecided after 2 h 34 min in a later run on a loaded machine.
  `tests/mutants/run.sh` stops each proof at one hour and counts that as a failure.
- The views of revision B under views/chol_eco/ are still from the 2 x 2 run
  full_cf5392d, and no routed revision B exists. No view is for hand-off until the block
  is signed off.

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
| `make image-final` | picture of the routed block, build/chol/chol_final.png |
| `make signoff` | the block to GDS, then `signoff run signoff/chol.toml` and the own checks |
| `make signoff-scripts` | the own checks alone: insertion delay in both modes, Vt share, port registers' clock, outline and layers, revision B room, the timing models' port arcs at each corner, scan shift simulation and the four-state reset simulation |
| `make signoff-scripts-eco` | the same own checks on revision B's final layout, with the four-state reset check on its RTL; the revision B room is judged on revision A only |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, GDS and SDC in build/chol/views/, with the checksums of GDS, netlist and SPEF in build/chol/views/chol.sha256 |
| `make views-eco` | the same views of revision B in build/chol_eco/views/ |
| `make check-views`, `make check-views-eco` | the timing models' port arcs against the block's own timing, each corner |
| `make bumps` | the bump feed points for the static drop, in signoff/chol_bumps.toml |

The flow runs at 8 threads unless THREADS is given, the count of the full runs, since
placement and routing results depend on it; detailed routing pins 12.

Each stage is rerun when the content of its scripts or settings changes, not their dates,
so a build folder that matches the checkout is reused. The own checks fail on a missing
database or report. `make eco` builds revision B on revision A's final database (patch,
synthesis, cone copy, routing, proof and finish). It has routed revision B once, on the final
database of run full_2db17d8.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: what is seen at the ports, enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: the notes for chip integration, with the hand-off views.
- runs/: the table of runs and a record of each run that decided something.
