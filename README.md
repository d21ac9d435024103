# grumium-bf

grumium-bf is the receive beamformer of a handheld ultrasound SoC, built as one
flat ASAP7 hard macro, `grumium_bf`. It takes echo samples of all 64 receive
channels on a 64-bit AXI4-Stream, forms up to eight receive lines per emission
by delay-and-sum (table square-root focusing, virtual-source transmit model,
1/16-sample interpolation, apodization), and streams 24-bit beamformed samples
with their line numbers on a 32-bit AXI4-Stream. The core runs at 1.125 GHz
(`clk`) and the AXI4-Lite register file at 562.5 MHz (`cfg_clk`), with eight
echo-buffer SRAMs and one weight SRAM (`fakeram_256x64`).

![routed layout, run 14](runs/run14_gds.png)

*Signal metals M2 to M7 and their vias in the GDS of run 14 (RTL 4601a0c,
flow 45e0e2e with the final stage of accf561): eight echo SRAMs in two rows
of four at the centre and the weight SRAM at the south-west, under their
wiring.*

## Status

Not signed off. The RTL, reference model and bench are complete at full size,
and the RTL is frozen. Run 15 (`runs/run15.rst`, from commit 8476f86 on)
was signed off on commit ec3a25c's flow: `SIGNOFF FAIL`, 23 passed,
routing and lvs pass; open or failing are slack (setup -12.5 ps, one
endpoint), electrical (15 slew pins in `u_thread_ctl` after the ECO) and
clocks (14 clock pins over 60 ps at TT); `runs/signoff.csv` is from it. Its first ECO, which also
sized cells up, read -38.1 ps and 13 slew misses once routed and was
withdrawn (commit ec3a25c). The last sign-off is that of run 14
(`runs/run14.rst`, flow of commit 45e0e2e, final stage of commit accf561):
`SIGNOFF FAIL` with 22 checks passing, drc, clocks and electrical failing
only on their stale pending rows (nothing under them fails; the rows are
now removed), and three open, each in `signoff/pending` with its figure:

- routing and lvs: one short, VDD to VSS on M8 at 4.185 2.970 um. Its
  cause was the M8 straps, each covering a rail of the other net, through
  which that rail's stacks passed at every crossing with its own M9 strap
  (26,418 M8 shapes within 0.04 um of the other net's straps on run 15's
  floorplan with the old grid). Since commit 8476f86 each M8 strap is
  0.36 um wide and centred on a rail of its own net, and the same query
  finds none. Run 15's sign-off (`runs/run15.rst`) passes routing and lvs
  with it, and their pending rows are removed.
- slack: setup -16.3 ps at SS in `func` (8 of 35,902 endpoints, 0.072 ns in
  all, worst `u_tx_delay.phase[4]` to `u_thread_ctl.pz_acc[12]`). Hold is
  met (+5.3 ps).

Run 14 against run 11 (the last sign-off before it): drc passes (13 rules
failed), electrical passes (52 read-data slews), clocks pass (clock-pin
slew 54.9 ps at TT at most, no port register off the clk mean by more than
44.4 ps), hold +5.3 ps (-1.9), shorts 1 (122), drop 0.85% (0.62%).

RTL freeze: the RTL of commit 4601a0c, unchanged since, is frozen, with the
outline of commit 2a57476: die 262.116 x 165.24 um (43,312 um2), core
257.796 x 160.92 um (41,484 um2), set in `flow/floorplan.tcl` rather than
derived from the netlist.

Closed so far:
- Specification, interface and design review table (`doc/`); each review
  finding R1 to R11 has its test or run in the review table, and three more
  worked cases that did not hold are listed there with their bench checks.
- Reference model and its generated cases; the throughput estimate before the
  arbiter gave 6.76 taps per cycle at 8 lanes (`runs/throughput_estimate.rst`).
- The whole RTL with `LANES` = 6, chosen as the value nearest the planned
  50,000 instances (`runs/sizing.rst`).
- The bench: twelve runs, bit-exact against the model. `signoff run --only
  lock,design,bench,coverage,size,goals` passes at commit 2a57476 (bench 16
  of 16, coverage 3 of 3, 4.745 taps per cycle); mutants 29 of 30 and 19 of
  20 in control logic at commit a989a2b. CI runs lock, design, bench,
  coverage and mutants.
- Placement: WNS 0.0 ps or better, TNS 0 at SS with ideal clocks (runs 3, 6
  and 8; +0.3 ps in run 8); the
  lane slice registers are in their bands and in bit order; the floorplan and
  scan target check and the slice report are each seen to fail on a spoiled
  input; `signoff run --early` passes on the globally placed database.
- The frozen outline's guard in the floorplan stage (the stage stops when the
  netlist takes over 52% of the core) passes on the scan netlist (48.0%) and
  stops on one grown by a sixth of its cell area (53.5%); CI runs both
  (`tests/flow/test_floorplan_guard.sh`).
- Scan: 16 chains of 1,090 to 1,091 flops with one lockup latch, stitched by
  placement; the shift simulation (`make scan-shift`) passes every chain and
  fails on a broken link. CI runs it.
- Clock tree (run 11): setup -9.2 ps and TNS -0.10 ns after repair, hold
  +7.9 ps at FF, 5,132 hold buffers.
- Global routing (run 11): no overflow at 22.1% usage; after two rounds of
  repair on the router's own estimate, setup -25.8 ps (TNS -0.97 ns) and
  hold +1.2 ps.
- A complete run (run 9): detailed routing, the timing ECO, fill, the final
  database, netlist, SPEF and GDS (`make gds`), and the sign-off command in
  both modes with the own checks and the views beside it (`make signoff`).
  The ECO's threshold swaps are made in a session of their own, which stops
  if any net loses its wire (in the repair session 2,302 nets did). The
  sign-off run went through every check in both modes at every corner
  (`runs/run9.rst`); each miss stands in `signoff/pending` with its figure.
- drc, electrical and clocks (sign-off, run 14): nothing under them fails;
  the grid's redrawn stack shapes pass the deck on the windows it ran, the
  echo read-data drivers at x4 leave no slew miss, and the tree of commit
  8ea35d2 with ICGx5 root gates keeps every clock pin within 60 ps at TT
  and the port registers within 44.4 ps of the clk mean at every corner.
- Hold (sign-off, run 14): +5.3 ps, after the ECO's 7 hold buffers.
- Detailed routing to no violation with the router's own convergence (run
  14: six iterations, 95 minutes on 12 threads, 41.2 GB).
- The drop (sign-off): 0.85% worst in run 14, with the 9,201 M8-M9 stack
  cuts under the strap arrays left out (0.62% in run 11, 3% allowed).
- rtl (sign-off): run 14's layout compares equal to the RTL; 799 of 55,326
  compare points rest on 20,000 random cycles rather than a proof (the
  command's own note; `scan_en` = 0, scan outputs not compared).
- Own checks on run 14's final database: all pass, idle power 3.3% of the
  workload's (at most 15%).
- Own checks for what sign-off does not measure (`checks.mk`): four-state
  simulation after reset (RTL and netlists), lane slice report, SLVT share,
  idle against sustained power; each is seen to fail on a spoiled input.

Open:
- The supply short (routing, lvs): the core grid builds its rail stacks to
  M9 without the mesh grid's M8 straps. A grid step that takes out every
  stack shape crossing a strap of the other supply, with the vias touching
  it, was tried on run 14's scan netlist and had not finished its search
  (Tcl over about 300,000 supply shapes a net) after 10 minutes, so it was
  not committed; why the same crossing gives a short only at this one
  corner was not found.
- Setup (slack), -16.3 ps at sign-off in run 14. The global-route repair
  meets its margin on its own estimate (round 2: +10.1 ps) and read -28.7
  ps once routed again, since it times the nets it changes on the
  placement estimate; extraction after routing cost another 8.9 ps, and the
  ECO's 143 threshold swaps took -37.6 ps back to -16.3 ps. With 5% derates
  on about 500 ps of clock insertion, a path between two gated trees loses
  about 50 ps to the derates alone (`runs/run14.rst`). Neither is mended
  yet.
- The ECO with buffers (`ECO_ROUTE=1`, now the default): its setup repair is
  threshold swaps only, since buffers and clones that it times without wire
  routed far worse than estimated on run 12 (-106.0 ps,
  `runs/eco_ndr_trial.rst`); its router session takes the clock nets'
  non-default rules off, which removed the markers that had stopped run
  12's pass. In run 14 it added 15 buffers, routed its 30 nets in three
  iterations (20 minutes, 12 threads) and left hold at +5.1 ps.
- The tree stage names each port-register leaf buffer and its net alike
  (`port_leaf_N`); the final stage renames such nets (`_net`), since the
  netlist reader stops on them. The tree stage now names the nets `port_leaf_net_N` (not yet run).
- The ECO's report line says "after the router's first iteration" where it
  prints the router's last count; it is left as it is until the stage runs
  again, since a change to the script redoes the stage.
- The root gates' enable path: by design a few microns long (the gates held
  beside `gate_open_reg`); least slack +173.4 ps at global route in run 14
  (`u_gate_sum.u_icg`, ICGx5).
- Mutants that survive: two of the sign-off command's mutants check
  (`--only mutants`, its default draw, 494 s on 2 cores at commit 835566d).
  It names them `rtl/grumium_bf.sv:540: bit 13 of 'lane_base_q[stage - 1]'
  inverted` (the copy from stage 3 to stage 4 of the base delay line) and
  `rtl/bf_tx_delay.sv:332: u_tx_delay.third_last inverted`. Its own proof
  of each was undecided. No bench case was written for either, because
  neither can change a port. The reasoning follows, and `make mutant-proofs`
  proves both, the base mutant under one assumption.
  - Base bit 13: every base that a lane takes is flipped in bit 13, which
    moves it by 8,192 words. A lane uses its word index only in bits 4 to 0
    and in tag comparisons between two words, so the flip is seen only when
    a tag made with one base is compared with a word of a base that differs
    in bit 13. The base is the emission's and cannot change while a line
    runs, and between the last group of one emission and the first of the
    next the lane is empty, so its tags are cleared.
  - `third_last`: inverted at the flop output, the flop reloads its own
    inverse in every cycle but phase 4, so `result_last` is true in phases
    1 and 3 and inverted in 0, 2 and 4. The thread unit takes it only with
    `result_valid`, which is high in phase 3 alone.

  `make mutant-proofs` (`tests/mutants/`) checks both with sby on one core
  each. A miter holds an original and a mutated copy, both started from
  zeros with every input free (reset included), and compares every output
  in every cycle. The `third_last` miter holds the thread and transmit units
  together, with the mutated transmit unit made by sed at run time. The base
  miter holds one lane (`LANE` 0, `LANES` 6) twice, the second fed with the
  base flipped in bit 13.

  Equal ports alone are not inductive, so each miter also asserts how the
  two copies' registers relate, and the same run proves these invariants
  with the ports:
  - `third_last`: every register of the two thread units and of the two
    transmit units is equal except `third_last`. The phase ring is zero or
    one-hot, and nothing is valid while it is zero. `result_valid` implies
    `third_valid` in phase 3, and while `third_valid` is high the mutated
    `third_last` is the original's inverted in phases 0, 2 and 4.
  - Base bit 13: every other lane register is equal, memories included, and
    the queue pointers are in range. The mutated `base_q` differs from the
    original's in bit 13 at most, and exactly there whenever a request or a
    valid tag can use it. A valid tag word equals the original's in bits 12
    to 0 and lies one step of 8,192 away above them. The environment's
    delay line equals `valid_q`, its held bit is bit 13 of `base_q`, and
    after an idle cycle no request or valid tag is left.

  The base miter keeps one assumption: bit 13 of the base that the lane
  takes changes only after a cycle with `busy` low. It stands for the
  reasoning above about the thread unit and the accumulator and is not
  proved. Each proof has a twin on an input that reaches a port, which must
  end in a counterexample. The twins run in bmc mode and compare the ports
  alone, and the `third_last` twin searches with the geometry inputs at zero
  (`elem_x0`, `pitch`, the transmit source, the line starts and steps,
  `zone_start`), which keeps its arithmetic constant. `prove.sh` exits with
  0 for proved, 1 for a counterexample and 3 for undecided or timed out
  (`PROOF_SECONDS`, 3600 s by default), and anything else fails the target.
  The results below are from commit 3da07f5, one core each.

  | Command | Input | Engine | Result | Time | Memory |
  |---|---|---|---|---|---|
  | `prove.sh third_last` | mutant | `abc scorr; pdr` | proved (frame 1) | 58 s | 412 MB |
  | `prove.sh lane_base` | mutant | `smtbmc z3`, induction depth 1 | proved | 7 s | 56 MB |
  | `prove.sh third_last_load` | inverse loaded | `abc bmc3`, depth 40 | counterexample, `issue_last` at step 32 | 802 s | 317 MB |
  | `prove.sh lane_base_any` | no assumption | `smtbmc yices`, depth 20 | counterexample, `req_valid` at step 9 | 3 s | 45 MB |

  ABC's `scorr` merges the registers that it proves equal by induction
  before PDR starts, and PDR then closes the rest. Without it PDR on the
  same miter was still undecided after 10 minutes (frame 23), and `smtbmc`
  needed 7 minutes with yices and 6 with z3. For the lane, z3 closes the
  induction in seconds, while yices had not ended after 20 minutes. The
  invariants were seen failing on the twins' inputs with them kept in
  (the tag word at step 9, the `third_last` phase relation at step 17).
- The floor term `~limit[i]` stuck at 0 in the thread unit, which held the
  ring back for a cycle at round steps, is caught by the fill behind a held
  output in the backpressure run.
- Requests that lose arbitration can take up to 46 cycles from issue to
  crossbar output (seen in the broadside case at 200 mm, where adjacent
  straddling lanes share a bank); the specification bounds only the
  conflict-free path (16 cycles).
- The model's span check compares points of the same index across lines, not
  points that run at the same time.
- The utilization after routing is taken from the sign-off command's
  placement figures, so the project has no script of its own for it.
- No limit of the specification has been found to misstate the
  requirements.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 1.125 GHz at SS with OCV | WNS +0.3 ps after placement (ideal clocks); -4.2 ps after the clock tree; -28.7 ps (TNS -1.61 ns) at global route after two repair rounds; -37.6 ps on extracted parasitics after routing, -16.3 ps after the ECO; sign-off: -16.3 ps at SS in `func`, 8 of 35,902 endpoints, 0.072 ns in all (`u_tx_delay.phase[4]` to `u_thread_ctl.pz_acc[12]`) | run 14, flow 45e0e2e |
| AXI4-Lite clock | 562.5 MHz, synchronous | timed together with `clk`; the clocks check passes at sign-off (port registers of both clocks within the bar) | run 14 |
| throughput | 0.65 taps per lane-cycle (5.2 at 8 lanes) | 4.745 taps per cycle at 6 lanes, 0.79 per lane | bench `+test=workload`, 2a57476; sign-off goals, run 11 |
| size | about 50,000 instances | 88,006 cells after synthesis (arrays mapped word by word); 99,500 cells placed and 15,221 um2 of cells at sign-off, 52.4% with the macros | run 14 |
| outline | 1.6:1, long side east-west, 48% | frozen core 257.796 x 160.92 um, 1.602:1, 48.1% at the floorplan | run 11 (outline of commit 2a57476) |
| pins | echo west, output east, AXI4-Lite and pulse south | 251 pins on their edges | run 6 |
| SLVT share | at most 25% of cells | 1.70% of 99,500 cells (own check on the final database) | run 14 |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply straps on M8 and M9; global routing with no overflow (23.8%), detailed routing to no violation in six iterations (95 minutes), the ECO's pass to none in three; sign-off traces one VDD-VSS short on M8 (grid) | run 14 |
| lane registers | in their bands, ordered by bit | 3,024 registers in band and in bit order on the final database (own check) | run 14 |
| hold at FF | met | +7.5 ps after the clock tree; +5.5 ps at global route after two rounds; -11.5 ps on extracted parasitics after routing, +5.1 ps after the ECO's 7 hold buffers; sign-off: +5.3 ps | run 14 |
| static IR drop | 3% per rail | sign-off: 0.85% worst, static, with the M9 straps as ideal supplies and the 9,201 M8-M9 stack cuts under the strap arrays left out | run 14 |
| idle power | 15% of the sustained figure | 3.3%: 1.080 mW of standard cells idle against 33.070 mW on the workload, both at TT from bench activity (own check on the final database; macros apart) | run 14 |
| clock-pin slew | 60 ps at TT (sign-off's limit for ASAP7) | sign-off: 54.9 ps at most | run 14 |
| scan | 16 balanced chains | 16 chains of 1,089 to 1,090 flops, one lockup latch | run 11; shift simulation in CI |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and scan stitching, `signoff run --early` on the globally placed database, the floorplan and scan target check, the lane-slice report and the frozen-outline guard, each with its spoiled-input test, the scan shift simulation, and the own checks that need no routed database. The steps run side by side on at most 8 threads (`CI_THREADS`), each once the flow stages that it reads are built, and each writes its log to `build/ci/` |
| `make place` | synthesis, scan-flop swap, floorplan, power grid, global placement and placement into `build/flow/` (`FLOW_DIR` to change it, `LANES` 6 by default) |
| `make gds` | the stages after placement: `stitch`, `cts`, `groute` (global routing, then `GROUTE_ROUNDS`, 2 by default, rounds of repair on its estimate and global routing again), `route`, `eco` (timing ECO on the routed database), `fill`, `final` and the GDS (routing on `ROUTE_THREADS`, 12 by default, the detailed router running to its own end unless `ROUTE_ITERS` caps it for a trial; the ECO (`ECO_ROUTE=1`, the default) repairs slew and hold with buffers and setup by threshold swaps and routes the changed nets again, `ECO_ROUTE=0` swaps thresholds only; routing violations are carried on to the GDS, where sign-off's routing check lists them, unless `STRICT_ROUTE=1`) |
| `make signoff` | everything to the GDS, then `signoff run signoff/grumium_bf.toml` on `FLOW_DIR`'s files (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` 8 parallel jobs) with the own checks, the hand-off views and the view test beside it |
| `make density-report` | cell density of each lane band and of 20 um bins on `DENSITY_DB` (the placed database by default) |
| `make ir-estimate` | the flow's own estimate of the supply drop on `IR_DB` (the placed database by default), with voltage files in `IR_OUT`, a guide between runs |
| `make grid-trial` | the supply grid of the working tree built again on a globally routed database (`GRID_TRIAL_IN`, cells and guides unchanged) and one iteration of the detailed router on it, with its violations counted (`flow/pad_report.tcl` lists the M6 pads) |
| `make grid-drc-trial` | the grid's redrawn stack shapes (`widen_stack_vias`) applied to a final database (`WIDEN_IN`), streamed in `WIDEN_DIR`, and sign-off's drc check run there alone |
| `make route-window` | a routing trial on a window of the globally routed database (`WINDOW`, `GRID_COLUMNS`, `GRID_PITCH`, `GRID_WIDTH`), with its violations counted by type, layer and supply net |
| `make gds-picture` | the layout picture of the streamed GDS, every layer |
| `make scan-shift` | the shift simulation through every chain, and once with a link broken |
| `make pin-table` | the pin table of `doc/integration.rst` written again from `PIN_DB` (`FLOW_DIR`'s pdn.odb by default), named in its first line by `PIN_STAGE` |
| `make clock-insertion` | minimum, mean and maximum clock arrival of `clk` and `cfg_clk` at the register and SRAM clock pins of `CLOCK_DB` (the final database by default), at SS and at FF in a session each, on the SPEF beside it or else on the placement estimate |
| `make own_checks`, `make handoff` (or `make views`), `make own_views` | the own checks on the final database; the hand-off views in `FLOW_DIR/handoff` (GDS, abstract LEF, Liberty at SS and FF each from a session of its own and from a run-time copy of the func SDC without `set_driving_cell`, netlist, SPEF, the SDC of `func` and `shift`; `HANDOFF_GDS=` leaves the GDS out for a trial); and the view test as the top-level owner reads them (outline, each pin on the edge and layer of `flow/floorplan.tcl`, Liberty loads in sta with an arc for every signal port, FF faster than SS; `make own_views_spoiled` shows it failing on spoiled copies) |
| `make picture` | the layout picture of the placed database |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |
| `python3 model/throughput.py` | cycle-level throughput estimate of the sustained workload |
| `bash tb/run_lanes.sh` | own simulations at the other `LANES` values |

Tools the project needs: the `signoff` command (sign-off of every check; only
its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, jq, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
read in place.

## Documents

- `doc/specification.rst`: the plan of the block, with its arithmetic,
  register map, clocking, resets, floorplan, power and scan.
- `doc/interface.rst`: ports, protocols, registers and the outcome wherever
  requests meet.
- `doc/integration.rst`: what the top needs to place, clock, reset, test,
  supply and time the block, with its pin table (`doc/pin_table.rst`,
  generated by `make pin-table`).
- `doc/design_review.rst`: the plan's review findings and the test or run of
  each.
- `runs/`: the table of runs and a record of each run that decided something.
