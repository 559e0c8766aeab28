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

![Routed block, second full pass](runs/chol_final.png)

The routed block of the second full pass (commit cf5392d, run full_cf5392d, drawn by
`make image-final` and reduced), signal wires over the cells, supply nets hidden. The
router's markers are not drawn.

The block is **not signed off**. RTL freeze is declared at commit 5114408 for the 2 x 1
array (`ARRAY_COLS` = 1), whose synthesis measures 95,682 cells and 12,001 um2 of standard
cells (runs/trial_synthesis.rst). The flow builds its outline of 258.390 x 172.260 um from
it at 52% and 1.5:1 (the specification's floorplan section). From then on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit. The earlier freeze at commit f7cf7af was of the 2 x 2
array, and the full passes below ran on it.
Two full passes have taken the block through detailed routing, fill and
GDS to a full `signoff run` in both modes: run full_a50b073 (runs/full_a50b073.rst) and,
with skew delay shared between early clock leaves, run full_cf5392d
(runs/full_cf5392d.rst), which ended in SIGNOFF OPEN: 21 checks pass, and seven are open
(routing, DRC, LVS, slack, clock slew, electrical and static drop), each listed in
signoff/pending with its figure. Detailed routing has not converged: the flow stops it
after two passes (setting `route_last_pass`), and a third of the 27,770 markers that it
leaves lie south of the lower bank row, where the cells are densest. The block is flat, so flat timing across a hierarchy does not apply to it. Revision B passes the testbench as RTL, and its ECO stage has
run only as a trial on the global-route database (runs/eco_trial.rst).

## Targets and measured results

Every figure names the commit and the run that made it; the runs are recorded in runs/.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| supernode cycles x array PEs (n = 15, r = 60) | at most 48,000 | 10,339 x 4 = 41,356 | 3847565, ci_3847565 (RTL bench) | met at RTL |
| top-level testbench, 12 runs | all pass | 12 of 12 | 3847565, ci_3847565 | met at RTL |
| coverage, lines and branches | 90% | 98.9% and 98.4% | d53056e, func_check | met at RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 17 of 20 at 2 x 1. Survivors 103 and 110 are caught by unit cases, and 105 is proved to change no output | 5114408, signoff_rtl | met at RTL |
| setup at SS, 900 MHz, OCV | WNS >= 0 signed off | -91.0 ps, TNS -5,385 ps, 189 endpoints, extracted wires (-33.2 ps on global-route wires) | cf5392d, full_cf5392d | open |
| hold at SS and FF | >= 0 signed off | -14.9 ps at FF (16 endpoints), -0.9 ps at TT (1), both modes, extracted wires | cf5392d, full_cf5392d | open |
| hold buffers (review finding R9) | 3,000 to 15,000 | 9,418 in the final block (9,146 after the tree, 272 at global route) | cf5392d, full_cf5392d | met on a first-pass layout |
| port budgets and constraints, both modes | sdc, constrained, exceptions | pass on the routed block in both modes | cf5392d, full_cf5392d | met on a first-pass layout |
| netlist against RTL and synthesis | equiv, rtl, gatesim | pass on the final netlist | cf5392d, full_cf5392d | met on a first-pass layout |
| clock insertion delay | at most 350 ps at SS | 346.4 ps at most, extracted wires, both modes (`scripts/check_insertion_delay.tcl`); 359.0 ps in full_a50b073 | cf5392d, full_cf5392d | met on a first-pass layout |
| clock slew | at most 60 ps | 77.0 ps at TT at 3 of 20,164 clock pins, both modes | cf5392d, full_cf5392d | open |
| slew and capacitance | Liberty and SDC limits | 328 slew misses at SS (worst 450 ps against 320 ps), 7 capacitance misses (28.1 fF against 23.0 fF) | cf5392d, full_cf5392d | open |
| full sign-off run, both modes | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; routing, drc, lvs, slack, clocks, electrical and ir open | cf5392d, full_cf5392d | open |
| port registers' clock | 320 to 350 ps at SS | 17 of 266 outside, 316.3 to 346.4 ps, mean 335.8 ps, extracted wires | cf5392d, full_cf5392d | open |
| outline and utilization | 1.5:1 at 52% | 1.500 at 51.9% with the Liberty area of synthesis, 52.4% with the cells' LEF outlines (15,631 um2) | 38e50b1, route_38e50b1 | met at floorplan |
| signal layers | M1 to M7 | signals on M2 to M7 only, on the final database (`scripts/check_outline.tcl`) | cf5392d, full_cf5392d | met on a first-pass layout |
| global-route overflow | 0 | 0 | d4637bf, route_d4637bf | met |
| detailed-route violations | 0 | 27,770 after the second pass (81,907 after the first), 28,222 markers in 41 rules by the routing check; full_a50b073: 45,286 | cf5392d, full_cf5392d | open: density south of the lower bank row |
| SLVT share | at most 25% | 2.9% (3,945 of 137,256) on the final database | cf5392d, full_cf5392d | met on a first-pass layout |
| static IR drop | at most 3% per rail | 5.82% on VDD, 7.45% on VSS, at panel bank 11's macro | cf5392d, full_cf5392d | open |
| cell count | 95,682 planned, the 2 x 1 synthesis (about 50,000 estimated before any synthesis) | 95,682 synthesized at 2 x 1, 1.9 times the estimate; 2 x 2: 121,525 synthesized, 137,256 in the final block | 5114408, synth_5114408; f7cf7af; cf5392d, full_cf5392d | set from synthesis, no routed layout at 2 x 1 yet |
| revision B room | arbiter's neighbourhood below mean density | 58.0% against a mean of 49.8% (`scripts/check_eco_room.tcl` on the final database, fill left out) | cf5392d, full_cf5392d | open |
| DRC, LVS, antennas | clean | DRC: 23 of 26 judged rules fail in 111 of 551 windows; LVS: 889 shorts; antennas: not applicable, the kit has no antenna rules | cf5392d, full_cf5392d | open |
| revision B (ECO) | same targets, 400 cells | trial on a global-route database: 332 added, 0 moved, cones proved equal, new logic -9.5 ps at SS, frozen check 10 of 10 | ddfba0c, eco_trial_ddfba0c | open: timing, no final database |

Open items, besides the routed stages above (each miss also stands in signoff/pending):

- Detailed routing of the full block has not converged. In run full_a50b073 two passes
  left 45,286 markers, 37% of them in 5% of the core, south of the lower bank row; the
  sign-off run then found 1,263 shorts and setup 93 ps worse on the extracted wires than
  on the global routes. There the tree builder had put its root buffer, BUFx24, in the
  trees below the array strips' clock gates (490 of them, 214 um2). Commit cf5392d shares
  skew delay between early leaves (607 skew buffers in place of 4,233), which took that
  area from 83.1% to 78.8% and the two passes from 112,716 and 45,286 markers to 81,907
  and 27,770 (run full_cf5392d), but a third of them are still there and the sign-off
  run found 889 shorts. Smaller tree buffers took that area to 73.0% but overflowed
  global routing (trial cts_small_tree). In run route_38e50b1, passes of
  45 minutes removed 8% to 10% of the markers each. Run route_d4637bf reordered the scan
  chains by clock leaf after the tree, which cut the hold buffers from 22,590 to 9,706
  and the cells from 154,353 to 141,180, but its first routing pass still left 112,716
  markers. They follow cell density, not track use (30.6% of the tracks): the area
  south of the lower bank row is 82.6% full, and a quarter of its cells are skew, clock
  and hold buffers (runs/route_d4637bf.rst). Padding every cell by a site made global
  routing worse in both runs that tried it and is off. Trials of the clock stage on the
  same placement (HB delay cells for hold, no skew buffers, both) are in the same record.
  HB cells halved the hold buffers but left that area as full, and with HB cells and no
  skew buffers setup on the global routes was 83 ps worse. Two of the trials stopped in global-route
  repair on an edge-usage error of the router (GRT-0228).
- The port registers were clocked at 304 ps on average at SS in run route_38e50b1, below
  the 320 to 350 ps window that the port budgets assume. The global-route stage now puts
  buffers in front of early port registers (47 in run route_d4637bf); on the extracted
  wires of run full_cf5392d, 17 of 266 are still outside the window (316.3 to 346.4 ps,
  26 in run full_a50b073).
- The static drop is 5.82% on VDD and 7.45% on VSS against 3%, worst at the macro of
  panel bank 11 in the upper row (run full_cf5392d). The block draws 3.8 W/mm2 (195 mW),
  the drop is highest over the bank rows and north of the upper one, and the top
  layers of the grid (1.6 um M8 and M9 straps at 25 um, bumps at 50 um) have not been
  changed yet.
- The insertion delay was 359.0 ps on the extracted wires of run full_a50b073, over the
  350 ps limit, and 346.4 ps in run full_cf5392d: the skew target leaves under 4 ps of
  margin for the routed wires.
- The bank arbiter's neighbourhood is above the mean cell density (58.0% against 49.8%
  in run full_cf5392d), not below it as the revision B room check asks.
- The `m_axis_tready` input reaches its 133 registers through three logic levels, not
  one.
- The cell count is 2.4 times the 50,000-cell estimate after synthesis and 2.7 times in
  the final block (137,256 cells). `ARRAY_COLS` stays at 2, the only
  value the RTL is written for (runs/trial_synthesis.rst).
- The holds at scatter distances 1 and 2 are reached only by the bank unit testbench, not
  from the ports. The bank unit testbench fails 2 of its 16 cases on revision B, because
  it expects revision A's lockstep issue order.
- Four mutants survive that, by reading the RTL, cannot change an output
  (runs/rtl_bench_mutants.rst).
- Revision B's new logic misses setup by 9.5 ps in the second trial, at the read clock
  gate enable of bank 2, mostly from the placement and repair of the new cells
  (runs/eco_trial.rst). The frozen check lists the revision A gates that the ECO removes
  by name, so the list must be made again from the stage's removed-cell report once it
  runs on revision A's final database.
- The hand-off views were built by `make views` from the final database of run
  full_cf5392d, and the LEF and Liberty are committed under views/chol/ (doc/integration.rst
  says what each view serves). They carry the pass's misses and are not for hand-off. The
  models' clock-to-output arcs are up to 7.6 ps slower than the block's own timing at SS
  on the port nets with the most resistance, beyond the 1 ps or 1% of
  `scripts/check_views.tcl`; setup and hold at the inputs agree within 0.01 ps. Revision
  B has no final database yet, so the files under views/chol_eco/ were built by
  `make views-eco` from revision A's final database under revision B's name.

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
synthesis, cone copy, routing, proof and finish), and has run only as a trial.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: what is seen at the ports, enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: the notes for chip integration, with the hand-off views.
- runs/: the table of runs and a record of each run that decided something.
