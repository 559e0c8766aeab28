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

The routed 2 x 1 block of run full_e888711 (commit e888711, detailed routing capped at two
passes, drawn by `make image-final` and reduced), signal wires over the cells, supply nets
hidden. The router's 13,829 markers are not drawn.

The block is **not signed off**. RTL freeze is declared at commit 5114408 for the 2 x 1
array (`ARRAY_COLS` = 1), whose synthesis measures 95,682 cells and 12,001 um2 of standard
cells (runs/trial_synthesis.rst). The flow builds its outline of 258.390 x 172.260 um from
it at 52% and 1.5:1 (the specification's floorplan section). From then on an RTL change
needs a reason from a report, a review finding or a failing test, written in its commit.
The earlier freeze at commit f7cf7af was of the 2 x 2 array.

What is closed and what is open, with the figures of the runs that each line names:

- Closed at RTL: the 2 x 1 array passes the top-level testbench, the unit testbenches
  and the reference model, the workload takes 19,654 cycles x 2 PEs = 39,308 against
  48,000, coverage is 99.4% of lines and 99.0% of branches, and the mutant bars are met
  (30 of 30, 17 of 20 control) with every survivor settled by a test or a proof. CI
  passes on a clean checkout of commit 68d2037 in 15 minutes (run ci_68d2037).
- Open: the 2 x 1 block has been placed, clocked and globally routed (run
  full_e888711, runs/full_e888711.rst), and a final database was made from detailed
  routes capped at two passes, with the own checks run on it. Detailed routing has not
  converged, the post-route repair stopped, and no full sign-off run, hand-off views or
  routed revision B exist for it. The layout figures of the sign-off checks in the table below are
  still those of the 2 x 2 array's second full pass, run full_cf5392d, which ended in
  SIGNOFF OPEN with seven checks open (routing, DRC, LVS, slack, clock slew, electrical
  and static drop), each listed in signoff/pending with its figure.
- Revision B passes the testbench as RTL. Its ECO stage has run as a trial on the 2 x 1
  clock-tree and global-route databases (337 cells added, 141 removed, none moved, cones
  proved equal, frozen check 10 of 10 with exceptions that name modules and registers
  only; runs/eco_trial.rst), not on a routed database.

## Targets and measured results

Every figure names the commit and the run that made it; the runs are recorded in runs/.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| supernode cycles x array PEs (n = 15, r = 60) | at most 48,000 | 19,654 x 2 = 39,308 at 2 x 1 (10,339 x 4 = 41,356 at 2 x 2) | 5114408, signoff_rtl (RTL bench) | met at RTL |
| top-level testbench, 12 runs | all pass | 12 of 12 at 2 x 1, and at 2 x 2 with `CHOL_ARRAY_COLS=2` | 5114408, signoff_rtl; 67b9abf | met at RTL |
| coverage, lines and branches | 90% | 99.4% and 99.0% | 5114408, signoff_rtl | met at RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 17 of 20 at 2 x 1. Survivors 103 and 110 are caught by unit cases, and 105 is proved to change no output | 5114408, signoff_rtl | met at RTL |
| setup at SS, 900 MHz, OCV | WNS >= 0 signed off | 2 x 1: -104.9 ps, TNS -973 ps, extracted wires by the finish stage (-123.4 ps on the global routes); 2 x 2: -91.0 ps by the sign-off run | e888711, full_e888711; cf5392d, full_cf5392d | open |
| hold at SS and FF | >= 0 signed off | 2 x 1: -9.1 ps at FF, +2.3 ps at SS, extracted wires by the finish stage; 2 x 2: -14.9 ps at FF by the sign-off run | e888711, full_e888711; cf5392d, full_cf5392d | open |
| hold buffers (review finding R9) | 3,000 to 15,000 | 2 x 1: 4,684 through global-route repair (3,248 after the tree, 1,436 at global route); 2 x 2: 9,418 in the final block | 0095089 and e888711, full_e888711; cf5392d, full_cf5392d | met through global route |
| port budgets and constraints, both modes | sdc, constrained, exceptions | pass on the routed block in both modes | cf5392d, full_cf5392d | met on a first-pass layout |
| netlist against RTL and synthesis | equiv, rtl, gatesim | pass on the final netlist | cf5392d, full_cf5392d | met on a first-pass layout |
| clock insertion delay | at most 350 ps at SS | 2 x 1: 329.5 ps at most, extracted wires, both modes (`scripts/check_insertion_delay.tcl`); 2 x 2: 346.4 ps | e888711, full_e888711; cf5392d, full_cf5392d | met on a first-pass layout |
| clock slew | at most 60 ps | 2 x 1: 66.2 ps at TT at 6 of 14,266 clock pins, both modes; 2 x 2: 77.0 ps | e888711, partial_e888711; cf5392d, full_cf5392d | open |
| slew and capacitance | Liberty and SDC limits | 2 x 1: 119 slew misses at SS (worst 619 ps against 320 ps), 2 capacitance misses (25.4 fF against 23.0 fF); 2 x 2: 328 and 7 | e888711, partial_e888711; cf5392d, full_cf5392d | open |
| full sign-off run, both modes | SIGNOFF PASS | 2 x 1: a partial run of 16 checks on the capped routes, 11 pass, ir, slack, clocks and electrical open; 2 x 2: SIGNOFF OPEN, 21 checks pass, routing, drc, lvs, slack, clocks, electrical and ir open | e888711, partial_e888711; cf5392d, full_cf5392d | open |
| port registers' clock | 320 to 350 ps at SS | 2 x 1: 265 of 265 outside, 283.1 to 314.9 ps, mean 300.4 ps, extracted wires; 2 x 2: 17 of 266 outside | e888711, full_e888711; cf5392d, full_cf5392d | open: tree faster on extracted wires |
| outline and utilization | 1.5:1 at 52% | 258.390 x 172.260 um, 1.500 at 52.0% with the 12,001 um2 of synthesized cells; die 46,389 um2 against the 53,200 um2 goal | 8891fe1, ci_8891fe1 (floorplan stage) | met at floorplan |
| signal layers | M1 to M7 | signals on M2 to M7 only, on the final database (`scripts/check_outline.tcl`) | cf5392d, full_cf5392d | met on a first-pass layout |
| global-route overflow | 0 | 2 x 1: 4 cells (18 in all, M2 and M4 to M6) before repair, 32.6% of the tracks used; 2 x 2: 0 | 0095089, full_e888711; d4637bf, route_d4637bf | open at 2 x 1 |
| detailed-route violations | 0 | 2 x 1: 2,377 after the eighth pass (53,269 after the first), 98% of them on the clock trunks' double-width rule, and 13,829 in the final database, capped at two passes; 2 x 2: 28,222 markers in 41 rules by the routing check | e888711, full_e888711; cf5392d, full_cf5392d | open: clock rule |
| SLVT share | at most 25% | 2 x 1: 3.0% (3,137 of 106,185) on the final database | e888711, full_e888711 | met on a first-pass layout |
| static IR drop | at most 3% per rail | 2 x 1 with the M8 and M9 mesh: 3.10% on VDD at the top edge, 1.78% on VSS, at 187.1 mW; 2 x 2: 5.82% and 7.45% | e888711, partial_e888711; cf5392d, full_cf5392d | open: VDD by 0.1 point |
| cell count | 95,682 planned, the 2 x 1 synthesis (about 50,000 estimated before any synthesis) | 95,682 synthesized at 2 x 1, 1.9 times the estimate, and 106,185 after global-route repair; 2 x 2: 121,525 synthesized, 137,256 in the final block | 5114408, synth_5114408; e888711, full_e888711; cf5392d, full_cf5392d | set from synthesis |
| revision B room | arbiter's neighbourhood below mean density | 2 x 1: 47.8% against a mean of 44.9% (`scripts/check_eco_room.tcl` on the final database, fill left out); 2 x 2: 58.0% against 49.8% | e888711, full_e888711; cf5392d, full_cf5392d | open |
| DRC, LVS, antennas | clean | DRC: 23 of 26 judged rules fail in 111 of 551 windows; LVS: 889 shorts; antennas: not applicable, the kit has no antenna rules | cf5392d, full_cf5392d | open |
| revision B (ECO) | same targets, 400 cells | trial on the 2 x 1 global routes: 337 added, 0 moved, cones proved equal, new logic -0.1 ps at SS on placement estimates, frozen check 10 of 10 | 8929114, eco_trial_e888711 | open: timing, no final database |

Open items, besides the routed stages above (each sign-off miss also stands in
signoff/pending):

- The figures of the full sign-off run (routing, DRC, LVS, clock slew, electrical and
  static drop) are those of the 2 x 2 array (run full_cf5392d). In the 2 x 1 pass, run full_e888711, the
  post-route repair stage stopped, the final database was made from routes capped at two
  passes, and only a partial sign-off run of 16 checks was made on it, of which 11 pass
  (runs/full_e888711.rst).
- Detailed routing of the 2 x 1 pass did not converge: 53,269 markers
  after the first pass and 2,377 after the eighth, when it was stopped. After pass 5,
  2,834 of its 2,887 markers lay on the 707 clock trunk nets with the tree's rule of
  double width and spacing, 2,626 of them Rect Only on M2 to M6. The kit allows only
  rectangles on every routing layer, so the next pass needs a clock rule of default
  width with the double spacing.
- The post-route repair stage stopped in its first repair on the 2 x 1 routes
  (`RSZ-0074`, a net whose global route reaches one of its two pins), so the final
  database of run full_e888711 has no post-route repair.
- On the extracted wires the 2 x 1 tree clocks the flops at 266.3 to 329.5 ps at SS,
  about 50 ps earlier than the placement estimate that balanced it, and every port
  register is below the 320 to 350 ps window (283.1 to 314.9 ps).
- Setup on the global routes of the 2 x 1 pass is -123.4 ps at SS after repair, from the
  crossbar's return registers to the scatter lanes' adders. The repair met setup on the
  routes it was given, and the routes drawn again after it read worse. The extraction gap
  of L5 has not been measured on the 2 x 1 block.
- The descriptor table and the panel banks are clocked up to 160 ps after their input
  registers at FF on the global routes, because each macro's clock buffer stands beside
  the macro at the end of a long net from its registers' branch. The hold repair on the
  global routes added 1,436 buffers in about 40 minutes, with its worst paths at those
  macro inputs.
- Repair on the global routes in incremental mode stops on the router's edge-usage error
  (GRT-0228), so the route stage repairs without it and routes the block again. The
  post-route stage still routes incrementally and has not run on this block.
- The static drop with the M8 and M9 mesh is 3.10% on VDD and 1.78% on VSS on the 2 x 1
  block (partial sign-off run), so VDD misses by 0.1 point at the top edge over the upper
  bank row, where the nearest VDD bump points lie about 25 um further than the VSS ones.
- The revision B room check fails on the 2 x 1 block: the arbiter region is at 47.8%
  against a mean of 44.9%.
- The proof that mutant 91 of the stream input changes no output passed in 542 s at
  commit abe9bee and was undecided after 2 h 34 min in a later run on a loaded machine.
  `tests/mutants/run.sh` now stops each proof at one hour and counts that as a failure.
- The hand-off views under views/chol/ and views/chol_eco/ are from run full_cf5392d's
  final database (2 x 2), and the models' clock-to-output arcs are up to 7.6 ps slower
  than the block's own timing at SS on the port nets with the most resistance, beyond the
  1 ps or 1% of `scripts/check_views.tcl`. They are not for hand-off.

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
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, GDS and SDC in build/chol/views/, with the checksums of GDS, netlist and SPEF in build/chol/views/chol.sha256 |
| `make views-eco` | the same views of revision B in build/chol_eco/views/ |
| `make check-views`, `make check-views-eco` | the timing models' port arcs against the block's own timing, each corner |
| `make bumps` | the bump feed points for the static drop, in signoff/chol_bumps.toml |

Each stage is rerun when the content of its scripts or settings changes, not their dates,
so a build folder that matches the checkout is reused. The own checks fail on a missing
database or report. `make eco` builds revision B on revision A's final database (patch,
synthesis, cone copy, routing, proof and finish), and has run only as a trial that stops
before detailed routing.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: what is seen at the ports, enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: the notes for chip integration, with the hand-off views.
- runs/: the table of runs and a record of each run that decided something.
