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

![Routed block, first full pass](runs/chol_final.png)

The routed block of the first full pass (commit a50b073, run full_a50b073, drawn by
`make image-final` and reduced), signal wires over the cells, supply nets hidden. The
router's markers are not drawn.

The block is **not signed off**. The RTL is frozen at commit f7cf7af with 15,393 um2 of
synthesized cells, which keeps the outline of 277.02 x 184.68 um at 51.9%. From then on an
RTL change needs a reason from a report, a review finding or a failing test, written in
its commit. The first full pass, run full_a50b073 (runs/full_a50b073.rst), took the block
through detailed routing, fill and GDS to a full `signoff run` in both modes, which ended
in SIGNOFF FAIL with seven checks open (routing, DRC, LVS, slack, clock slew, electrical
and static drop) and each of them listed in signoff/pending. Detailed routing has not
converged: the flow stops it after two passes (setting `route_last_pass`), and the
45,286 markers that it leaves are mostly south of the lower bank row, where the cells are
densest. The block is flat, so flat timing across a hierarchy does not apply to it. Revision B passes the testbench as RTL, and its ECO stage has
run only as a trial on the global-route database (runs/eco_trial.rst).

## Targets and measured results

Every figure names the commit and the run that made it; the runs are recorded in runs/.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| supernode cycles x array PEs (n = 15, r = 60) | at most 48,000 | 10,339 x 4 = 41,356 | 3847565, ci_3847565 (RTL bench) | met at RTL |
| top-level testbench, 12 runs | all pass | 12 of 12 | 3847565, ci_3847565 | met at RTL |
| coverage, lines and branches | 90% | 98.9% and 98.4% | d53056e, func_check | met at RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | bars met, 4 survivors argued unreachable | 3847565, ci_3847565 | met at RTL |
| setup at SS, 900 MHz, OCV | WNS >= 0 signed off | -100.5 ps, TNS -6,595 ps, 217 endpoints, extracted wires of the first full pass (-7.6 ps on global-route wires) | a50b073, full_a50b073 | open |
| hold at SS and FF | >= 0 signed off | -11.0 ps at FF, 47 endpoints, both modes, extracted wires | a50b073, full_a50b073 | open |
| hold buffers (review finding R9) | 3,000 to 15,000 | 9,706 (9,455 after the tree, 251 at global route) | d4637bf, route_d4637bf | met before routing |
| port budgets and constraints, both modes | sdc, constrained, exceptions | pass on the routed block in both modes | a50b073, full_a50b073 | met on a first-pass layout |
| netlist against RTL and synthesis | equiv, rtl, gatesim | pass on the final netlist | a50b073, full_a50b073 | met on a first-pass layout |
| clock insertion delay | at most 350 ps at SS | 359.0 ps at a register of the array's strip 1, extracted wires (`scripts/check_insertion_delay.tcl`, both modes) | a50b073, full_a50b073 | open |
| clock slew | at most 60 ps | 63.1 ps at TT at 4 of 20,164 clock pins, both modes | a50b073, full_a50b073 | open |
| slew and capacitance | Liberty and SDC limits | 282 slew misses at SS (worst 536 ps against 320 ps), 2 capacitance misses | a50b073, full_a50b073 | open |
| full sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL: 7 checks open (routing, drc, lvs, slack, clocks, electrical, ir), 17 pass | a50b073, full_a50b073 | open |
| port registers' clock | 320 to 350 ps at SS | 26 of 266 outside, 313.4 to 346.0 ps, mean 332.6 ps, extracted wires | a50b073, full_a50b073 | open |
| outline and utilization | 1.5:1 at 52% | 1.500 at 51.9% with the Liberty area of synthesis, 52.4% with the cells' LEF outlines (15,631 um2) | 38e50b1, route_38e50b1 | met at floorplan |
| signal layers | M1 to M7 | signals on M2 to M7 only, on the final database (`scripts/check_outline.tcl`) | a50b073, full_a50b073 | met on a first-pass layout |
| global-route overflow | 0 | 0 | d4637bf, route_d4637bf | met |
| detailed-route violations | 0 | 45,286 after the second pass (112,716 after the first), 45,750 markers in 45 rules by the routing check; 81,907 after the first pass with the shared skew delay of cf5392d | a50b073, full_a50b073; cf5392d, route_cf5392d | open: density south of the lower bank row |
| SLVT share | at most 25% | 5.4% (7,623 of 141,180) on the final database | a50b073, full_a50b073 | met on a first-pass layout |
| static IR drop | at most 3% per rail | 5.83% on VDD, 7.47% on VSS, at panel bank 11's macro | a50b073, full_a50b073 | open |
| cell count | about 50,000 (estimate) | 121,525 synthesized, 141,180 after global-route repair | f7cf7af, route_d4637bf | open: 2.4 times the estimate |
| revision B room | arbiter's neighbourhood below mean density | 59.4% against a mean of 51.1% (`scripts/check_eco_room.tcl` on the final database, fill left out) | a50b073, full_a50b073 | open |
| DRC, LVS, antennas | clean | DRC: 25 of 28 judged rules fail in 111 of 551 windows; LVS: 1,263 shorts; antennas: pass, the kit has no antenna rules | a50b073, full_a50b073 | open |
| revision B (ECO) | same targets, 400 cells | trial on a global-route database: 332 added, 0 moved, cones proved equal, new logic -9.5 ps at SS, frozen check 10 of 10 | ddfba0c, eco_trial_ddfba0c | open: timing, no final database |

Open items, besides the routed stages above (each miss also stands in signoff/pending):

- Detailed routing of the full block has not converged. In run full_a50b073 two passes
  left 45,286 markers, 37% of them in 5% of the core, south of the lower bank row; the
  sign-off run then found 1,263 shorts and setup 93 ps worse on the extracted wires than
  on the global routes. There the tree builder had put its root buffer, BUFx24, in the
  trees below the array strips' clock gates (490 of them, 214 um2). Commit cf5392d shares
  skew delay between early leaves (607 skew buffers in place of 4,233), which took that
  area from 83.1% to 78.8% and the first routing pass from 112,716 to 81,907 markers (run
  route_cf5392d); smaller tree buffers took it to 73.0% but overflowed global routing
  (trial cts_small_tree). In run route_38e50b1, passes of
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
  wires of run full_a50b073, 26 of 266 are still outside the window (313.4 to 346.0 ps).
- The static drop is 5.83% on VDD and 7.47% on VSS against 3%, worst at the macro of
  panel bank 11 in the upper row. The grid over the macros has not been examined yet.
- The insertion delay reaches 359.0 ps on extracted wires against 350 ps: the skew
  target puts the leaves 337 to 366 ps late on estimated wires, which leaves no margin
  for the routed wires.
- The bank arbiter's neighbourhood is above the mean cell density (59.4% against 51.1%),
  not below it as the revision B room check asks.
- The `m_axis_tready` input reaches its 133 registers through three logic levels, not
  one.
- The cell count is 2.4 times the 50,000-cell estimate. `ARRAY_COLS` stays at 2, the only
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
- The hand-off views were built from the final database of run full_a50b073, one corner
  a session, by the commands of `make views` run one by one (the build folder held that
  run's databases without make's input records). The models' own timing: setup -95.2 ps
  at SS, hold -11.0 ps at FF, +1.5 ps at TT. They carry the first pass's misses and are
  not for hand-off. The Liberty models list the supply pins VDD and VSS as plain inputs.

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
| `make signoff-scripts` | the own checks alone: insertion delay in both modes, Vt share, port registers' clock, outline and layers, revision B room, scan shift simulation and the four-state reset simulation |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS and SDC in build/chol/views/ |
| `make bumps` | the bump feed points for the static drop, in signoff/chol_bumps.toml |

Each stage is rerun when the content of its scripts or settings changes, not their dates,
so a build folder that matches the checkout is reused. The own checks fail on a missing
database or report. `make eco` builds revision B on revision A's final database (patch,
synthesis, cone copy, routing, proof and finish), and has run only as a trial.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: what is seen at the ports, enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the table of runs and a record of each run that decided something.
