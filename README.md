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

The routed 2 x 1 block of run full_0ffd6c0 (commit 0ffd6c0, drawn by `make image-final` and
reduced), signal wires over the cells, supply nets hidden. Detailed routing converged to one
marker, which is not drawn.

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
  signoff_0ffd6c0).
- Closed on a routed 2 x 1 block: with the clock trunks' rule at the default width and
  double spacing, detailed routing converged from 42,629 markers to 1, and the full
  sign-off run on that block (run signoff_0ffd6c0, runs/full_0ffd6c0.rst) found the
  judged DRC rules clean, LVS clean, the static drop at 2.85% and the insertion delay at
  332.4 ps. The one marker is an index-map pin against the update buffer below it.
  With the maps standing 2.16 um higher (commit d883844), the router reached zero
  markers in run full_2db17d8, whose global-route estimates read -137.1 ps of setup.
- Open: that run ended in SIGNOFF FAIL. Setup misses by 219.6 ps at SS and hold by
  23.4 ps at FF, clock slew is 132.7 ps at TT at 13 pins, 315 pins miss the slew limit,
  the rtl check finds 3,085 registers whose next state differs from the RTL although the
  gate-level simulation and equiv pass, and 262 of 265 port registers are clocked below
  their 320 to 350 ps window (283.6 to 328.2 ps). The macro clock buffers of that run
  were BUFx4, which clocked the macros late; commit b794ed1 takes the leaf buffer again,
  and the worst path of the pass before it (-104.9 ps, run partial_e888711) runs from
  the crossbar's return register to the lanes' adders. No final database has a
  post-route repair yet, and no hand-off views of the 2 x 1 block exist. Each miss
  stands in signoff/pending with its figure.
- Revision B passes the testbench as RTL. Its ECO stage has run as a trial on the 2 x 1
  clock-tree and global-route databases, and on the routed final database of run
  full_0ffd6c0 up to its incremental route, whose second attempt was killed for memory
  (runs/eco_trial.rst). No routed revision B exists.

## Targets and measured results

Every figure names the commit and the run that made it; the runs are recorded in runs/.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| supernode cycles x array PEs (n = 15, r = 60) | at most 48,000 | 19,654 x 2 = 39,308 at 2 x 1 (10,339 x 4 = 41,356 at 2 x 2) | 0ffd6c0, signoff_0ffd6c0 (RTL bench); 5114408, signoff_rtl | met at RTL |
| top-level testbench, 12 runs | all pass | 12 of 12 at 2 x 1, and at 2 x 2 with `CHOL_ARRAY_COLS=2` | 5114408, signoff_rtl; 67b9abf | met at RTL |
| coverage, lines and branches | 90% | 99.4% and 99.0% | 0ffd6c0, signoff_0ffd6c0; 5114408, signoff_rtl | met at RTL |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30 and 17 of 20 at 2 x 1. Survivors 103 and 110 are caught by unit cases, and 105 is proved to change no output | 0ffd6c0, signoff_0ffd6c0; 5114408, signoff_rtl | met at RTL |
| setup at SS, 900 MHz, OCV | WNS >= 0 signed off | 2 x 1: -219.6 ps, TNS -16.1 ns, 338 endpoints, by the sign-off run, with the macros clocked late through BUFx4 buffers; -104.9 ps with the leaf buffer (run full_e888711); 2 x 2: -91.0 ps | 0ffd6c0, signoff_0ffd6c0; e888711, partial_e888711; cf5392d, full_cf5392d | open |
| hold at SS and FF | >= 0 signed off | 2 x 1: -23.4 ps at FF (43 endpoints), -0.2 ps at TT (1), +16.3 ps at SS, by the sign-off run; 2 x 2: -14.9 ps at FF | 0ffd6c0, signoff_0ffd6c0; cf5392d, full_cf5392d | open |
| hold buffers (review finding R9) | 3,000 to 15,000 | 2 x 1: 6,572 in the final block (5,328 after the tree, 1,255 at global route), 4,684 in run full_e888711; 2 x 2: 9,418 | 0ffd6c0, full_0ffd6c0; e888711, full_e888711; cf5392d, full_cf5392d | met |
| port budgets and constraints, both modes | sdc, constrained, exceptions | pass on the routed 2 x 1 block in both modes | 0ffd6c0, signoff_0ffd6c0 | met on a first-pass layout |
| netlist against RTL and synthesis | equiv, rtl, gatesim | 2 x 1: equiv and gatesim pass; rtl fails, 3,085 of 14,084 registers with a different next state, cause not found; 2 x 2: all three pass | 0ffd6c0, signoff_0ffd6c0; cf5392d, full_cf5392d | open: rtl |
| clock insertion delay | at most 350 ps at SS | 2 x 1: 332.4 ps at most, extracted wires, both modes (`scripts/check_insertion_delay.tcl`); 329.5 ps in run full_e888711 | 0ffd6c0, full_0ffd6c0; e888711, full_e888711 | met on a first-pass layout |
| clock slew | at most 60 ps | 2 x 1: 132.7 ps at TT at 13 of 14,266 clock pins, the diagonal unit's inverse registers, both modes; 66.2 ps in run partial_e888711; 2 x 2: 77.0 ps | 0ffd6c0, signoff_0ffd6c0; e888711, partial_e888711; cf5392d, full_cf5392d | open |
| slew and capacitance | Liberty and SDC limits | 2 x 1: 315 slew misses at SS (worst 577 ps against 320 ps), no capacitance miss; 2 x 2: 328 and 7 | 0ffd6c0, signoff_0ffd6c0; cf5392d, full_cf5392d | open |
| full sign-off run, both modes | SIGNOFF PASS | 2 x 1: SIGNOFF FAIL, 20 checks pass, rtl and rebuilt fail, routing, slack, clocks and electrical open, and drc, lvs and ir fail only on their stale pending rows; 2 x 2: SIGNOFF OPEN | 0ffd6c0, signoff_0ffd6c0; cf5392d, full_cf5392d | open |
| port registers' clock | 320 to 350 ps at SS | 2 x 1: 262 of 265 outside, 283.6 to 328.2 ps on extracted wires, where the global routes read 324.1 to 347.4 ps; 2 x 2: 17 of 266 outside | 0ffd6c0, full_0ffd6c0; cf5392d, full_cf5392d | open: global routes read the clock late |
| outline and utilization | 1.5:1 at 52% | 258.390 x 172.260 um, 1.500 at 52.0% with the 12,001 um2 of synthesized cells; die 46,389 um2 against the 53,200 um2 goal | 8891fe1, ci_8891fe1 (floorplan stage) | met at floorplan |
| signal layers | M1 to M7 | signals on M2 to M7 only, on the final database (`scripts/check_outline.tcl`) | 0ffd6c0, full_0ffd6c0 | met on a first-pass layout |
| global-route overflow | 0 | 2 x 1: 0 before and after repair, 1 trunk rule turned off; 2 x 2: 0 | 0ffd6c0, full_0ffd6c0; d4637bf, route_d4637bf | met on a first-pass layout |
| detailed-route violations | 0 | 2 x 1: 0 after pass 7 (40,559 after pass 0) with the index maps standing clear of the update buffers; 1 marker in run full_0ffd6c0, to pass 48 and in its sign-off routing check; 2,377 after pass 7 with the double-width clock rule (run full_e888711); 2 x 2: 28,222 | 2db17d8, full_2db17d8; 0ffd6c0, full_0ffd6c0 and signoff_0ffd6c0; e888711, full_e888711; cf5392d, full_cf5392d | met by the router; the sign-off routing check has not run on it |
| SLVT share | at most 25% | 2 x 1: 3.0% (3,282 of 108,006) on the final database | 0ffd6c0, full_0ffd6c0 | met on a first-pass layout |
| scan shift and four-state reset | all eight chains shift, no unknown control output | 8 chains of 1,783 flops, each inverting, SCAN SHIFT PASS; XCHECK PASS in 602 cycles, on the final netlist | 0ffd6c0, full_0ffd6c0 | met on a first-pass layout |
| static IR drop | at most 3% per rail | 2 x 1: 2.85% (19.95 mV) at 187.2 mW, by the sign-off run; 3.10% on VDD in run partial_e888711; 2 x 2: 5.82% and 7.45% | 0ffd6c0, signoff_0ffd6c0; e888711, partial_e888711; cf5392d, full_cf5392d | met on a first-pass layout |
| cell count | 95,682 planned, the 2 x 1 synthesis (about 50,000 estimated before any synthesis) | 95,682 synthesized at 2 x 1, 1.9 times the estimate, and 108,006 in the final block; 2 x 2: 121,525 synthesized, 137,256 in the final block | 5114408, synth_5114408; 0ffd6c0, full_0ffd6c0; cf5392d, full_cf5392d | set from synthesis |
| revision B room | arbiter's neighbourhood below mean density | 2 x 1: 47.5% against a mean of 45.3% (`scripts/check_eco_room.tcl` on the final database, fill left out); 47.8% against 44.9% in run full_e888711 | 0ffd6c0, full_0ffd6c0; e888711, full_e888711 | open |
| DRC, LVS, antennas | clean | 2 x 1: DRC 0 markers in the judged rules of the 98 windows drawn, LVS clean; antennas: not applicable, the kit has no antenna rules; 2 x 2: 23 of 26 rules failed, 889 shorts | 0ffd6c0, signoff_0ffd6c0; cf5392d, full_cf5392d | met on a first-pass layout |
| revision B (ECO) | same targets, 400 cells | on the final database of run full_0ffd6c0: 337 added, 141 removed, 0 moved, cones equal on 4,096 patterns, new logic -37.7 ps at SS after repair; the incremental route stopped at DRT-1231 and its second attempt was killed for memory | 0ffd6c0, eco_0ffd6c0; 8929114, eco_trial_e888711 | open: no routed revision B |

Open items, besides the misses in the table (each sign-off miss also stands in
signoff/pending):

- The latest full sign-off run, signoff_0ffd6c0, is of a block whose macro clock buffers
  were BUFx4. They clocked the macros 20 to 90 ps late, and setup on extracted wires was
  -219.6 ps against -104.9 ps in the pass before (run full_e888711). The flow has the leaf buffer again (commit b794ed1), and the stand-off
  of the index maps (commit d883844), the padding of the arbiter (commit acfa5c7) and the
  port-register window judged less the global routes' clock gap (commit ec53711) have not
  been through a full pass.
- The worst setup path of the 2 x 1 block with the leaf buffer runs from the crossbar's
  return register through the bank decode to the lanes' adders (-104.9 ps, run
  partial_e888711). Registering the decoded select made global routing fail and was
  taken out (runs/return_select.rst).
- The post-route repair stage no longer stops at RSZ-0074. Its incremental detailed route
  met about 1.9 million markers a third of the way through its first pass in three trials
  on the routes of run full_0ffd6c0, with and without pin swaps in the repair, when the
  routes had been extracted in the same session; read from a file, the same extraction
  left 4,100 at that point. Commit 285561c extracts in a session of its own. No final
  database has a post-route repair yet.
- The global routes read the clock about 35 ps late against extraction, so the tree is
  balanced and the port registers are buffered on pessimistic estimates.
- The rtl check fails on the 2 x 1 final netlist (3,085 of 14,084 registers), while
  gatesim and equiv pass on it (runs/full_0ffd6c0.rst).
- The revision B room check fails: the arbiter region is at 47.5% against a mean of
  45.3%.
- The proof that mutant 91 of the stream input changes no output passed in 542 s at
  commit abe9bee and was undecided after 2 h 34 min in a later run on a loaded machine.
  `tests/mutants/run.sh` stops each proof at one hour and counts that as a failure.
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
synthesis, cone copy, routing, proof and finish). It has run to the end of its placement
and repair on a routed database, and not yet through its routing.

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: what is seen at the ports, enough to verify from.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: the notes for chip integration, with the hand-off views.
- runs/: the table of runs and a record of each run that decided something.
