# grumium-bf

grumium-bf is the receive beamformer of a handheld ultrasound SoC, built as one
flat ASAP7 hard macro, `grumium_bf`. It takes echo samples of all 64 receive
channels on a 64-bit AXI4-Stream, forms up to eight receive lines per emission
by delay-and-sum (table square-root focusing, virtual-source transmit model,
1/16-sample interpolation, apodization), and streams 24-bit beamformed samples
with their line numbers on a 32-bit AXI4-Stream. The core runs at 1.125 GHz
(`clk`) and the AXI4-Lite register file at 562.5 MHz (`cfg_clk`), with eight
echo-buffer SRAMs and one weight SRAM (`fakeram_256x64`).

![routed layout, run 11](runs/run11_gds.png)

*Signal metals M2 to M7 and their vias in the GDS of run 11 (RTL 4601a0c,
flow b9f977d): eight echo SRAMs in two rows of four at the centre and the
weight SRAM at the south-west, under their wiring.*

## Status

Not signed off. The RTL, reference model and bench are complete at full size,
and the RTL is frozen. The last sign-off is that of run 11
(`runs/run11.rst`, flow b9f977d): `SIGNOFF FAIL` with 21 checks passing and
six open, each in `signoff/pending` with its figure (routing 3,496 router
violations after a capped route, drc 13 rules, lvs 122 shorts, slack -14.0
ps setup and -1.9 ps hold, electrical 52 read-data slews, clocks 7 clock pins
over 60 ps at TT and 56 of 141 port registers over 44.4 ps at SS).

Run 12 (`runs/run12.rst`, flow of commit 02ddcb3) took the fixes for those
misses through placement, the tree, global routing and detailed routing, and
has not reached sign-off:

- placement for pin access: lane bands sized for 55% of the post-tree area
  (0.53 to 0.55 at global route, run 11 0.58 to 0.60), one free site either
  side of each cell in global placement, densest 20 um bin 0.70 at global
  route (run 11 0.81); WNS +0.4 ps at placement.
- the echo read-data drivers sized to x4 beside their capture registers: no
  slew miss at global route (run 11: 14, and 52 at sign-off).
- scan chains ordered by clock-gate group: 1,531 hold buffers after the
  tree (run 11: 5,132), `make scan-shift` passing.
- the root gates and `gate_open_reg` placed as one group, and the tree
  without run 11's long-wire repair: no port register over 44.4 ps at SS
  after the tree. The tree builder moved the root gates to their sinks and
  the port-register moves overloaded one leaf (21 clock pins over 60 ps at
  TT on the estimate), so the stage now holds the gates and gives moved
  registers leaf buffers of their own: on run 12's placement no port
  register over 44.4 ps at SS or FF and no clock pin over 50 ps at TT on
  the estimate (`runs/cts_run12_trials.rst`), not yet routed.
- global routing after two rounds: setup -24.5 ps (TNS -0.57 ns), hold -3.9
  ps, no overflow at 23.3%.
- detailed routing without a cap on the router's iterations: no violation
  left after five iterations (27,631, 3,070, 1,644, 25, 0) in 87 minutes on
  12 threads, 40.8 GB at most.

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
- The drop (sign-off): 0.62% worst against 3% in run 11 (0.71% in run 9).
- rtl (sign-off): run 11's layout proves equal to the RTL (76 of 76
  outputs, 17,438 of 18,237 next states proved and the rest on 64 random
  runs of 20,000 cycles).
- Own checks on run 11's final database: all pass, idle power 3.8% of the
  workload's (at most 15%).
- Own checks for what sign-off does not measure (`checks.mk`): four-state
  simulation after reset (RTL and netlists), lane slice report, SLVT share,
  idle against sustained power; each is seen to fail on a spoiled input.

Open:
- Routing: run 12 routed to no violation with the router's own
  convergence, but no sign-off has read a routed layout of the current
  flow; routing, drc and lvs stay open in `signoff/pending` until one does.
- Supply grid DRC: the power grid stage redraws the stack shapes that run
  11's grid left failing (V7.M7.EN.1, V8.W.1, M5.W.3); applied to run 11's
  final database it cleared all three in sign-off's deck, and run 12 is laid
  out with it, but no sign-off has read a layout built with it yet. Without
  the 9,201 rail-stack M8-M9 cuts under the straps' arrays, the flow's own
  drop estimate at global route (FF, default activity, every M9 strap fed)
  reads 3.58% on VDD and 3.62% on VSS for run 12 against 3.31% and 3.36% for
  run 11; sign-off's drop with them left out is not measured (run 11: 0.62%).
- Timing: extracted after routing, run 12 reads setup -33.0 ps and hold
  -11.9 ps (8.5 and 8.0 ps worse than its last global route). The ECO after
  routing swapped thresholds only (`ECO_ROUTE=0`, the default then). The ECO with
  buffers (`ECO_ROUTE=1`) repaired run 12 to setup -14.3 ps and hold +5.1 ps
  on its own estimate with 57 new and 23 resized cells, but its router pass
  was stopped after two iterations (48 minutes on 12 threads, 44 GB) with
  2,875 violations, almost all M1 and M2 spacing between existing pin
  shapes and the rails away from the changed cells, whose cause is not
  known (`runs/run12.rst`, `runs/eco_trial.rst`). Setup repair stops on the
  thread unit's paths (`u_thread_ctl.floor_branch`).
- Clock tree: the stage of commit 8ea35d2 (gates held, leaf buffers for the
  moved port registers) ran whole on run 12's placement: no port register
  over 44.4 ps at SS or FF, setup -2.9 ps and hold +9.6 ps after repair,
  1,063 hold buffers, and no clock pin over 50 ps at TT on the estimate of
  the same tree's trial. At global route (round 1 of 2) it read setup -21.3
  ps and hold +4.1 ps (run 12's tree: -40.2 and -2.6 ps), but each held
  root gate (`ICGx1`) drives an unbuffered wire to its tree, 12 pins over
  the 320 ps slew limit at SS (worst 436.7 ps); routing and sign-off of this
  tree are not yet run.
- The root gates' enable path: by design a few microns long from commit
  8ea35d2 on (the gates held beside `gate_open_reg`); in run 12, whose tree
  moved the gates, its least slack at global route was +35.8 ps
  (`u_gate_sum.u_icg`).
- Mutants that survive: two, and neither can change a port. Bit 13 of the
  top's base delay line (`lane_base_q`) inverted moves every base of an
  emission by the same 8,192 words. A lane uses its word index only in bits 4
  to 0 and in tag comparisons between two words of one base, and a lane is
  empty, so its tags are cleared, between the last group of one emission and
  the first of the next. The transmit unit's `third_last` inverted at its
  output reloads its own inverse in every cycle but phase 4, so it shows its
  true value in phase 3, the only cycle in which the thread unit takes it. The
  floor term `~limit[i]` stuck at 0 in the thread unit, which held the ring
  back for a cycle at round steps, is caught by the fill behind a held output
  in the backpressure run. Both arguments are reasoning, not a proof.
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
| core clock | 1.125 GHz at SS with OCV | WNS +0.3 ps, TNS 0 after placement (ideal clocks); -9.2 ps after the clock tree; -25.8 ps (TNS -0.97 ns) at global route after two repair rounds; -30.6 ps on extracted parasitics after routing, -14.0 ps after the ECO's threshold swaps; sign-off: -14.0 ps at SS in `func`, 25 of 35,903 endpoints, 0.157 ns in all (`u_thread_ctl.candidate_zone[2]` to `slot_need[108]`); `shift` meets setup | run 11, flow b9f977d |
| AXI4-Lite clock | 562.5 MHz, synchronous | timed together with `clk`; port registers of `cfg_clk` within 27.5 ps of its mean at sign-off (bar 88.9 ps) | run 11 |
| throughput | 0.65 taps per lane-cycle (5.2 at 8 lanes) | 4.745 taps per cycle at 6 lanes, 0.79 per lane | bench `+test=workload`, 2a57476; sign-off goals, run 11 |
| size | about 50,000 instances | 88,015 cells after synthesis (arrays mapped word by word); 100,224 cells placed and 15,225 um2 of cells at sign-off, 52.4% with the macros | run 11 |
| outline | 1.6:1, long side east-west, 48% | frozen core 257.796 x 160.92 um, 1.602:1, 48.1% at the floorplan | run 11 (outline of commit 2a57476) |
| pins | echo west, output east, AXI4-Lite and pulse south | 251 pins on their edges | run 6 |
| SLVT share | at most 25% of cells | 2.06% of 100,224 cells after the ECO's swaps (own check on the final database) | run 11 |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply straps on M8 and M9; run 12: global routing with no overflow (23.3%), detailed routing to no violation in five iterations (87 minutes); run 11's sign-off read 3,496 left by a capped route | run 12, run 11 |
| lane registers | in their bands, ordered by bit | 3,024 registers in band and in bit order on the final database (own check) | run 11 |
| hold at FF | met | +7.9 ps after the clock tree; +1.2 ps at global route after two rounds; -5.0 ps on extracted parasitics after routing (the swap-only ECO adds no buffers); sign-off: -1.9 ps at FF in both modes (3 endpoints, worst the scan link `u_thread_ctl.slot_px[83]` to `lane_first_q[6][1]/SI`), met at TT and SS | run 11 |
| static IR drop | 3% per rail | sign-off: 0.62% worst (VSS, 4.35 mV), 0.57% on VDD, static, with the M9 straps as ideal supplies | run 11 |
| idle power | 15% of the sustained figure | 3.8%: 1.250 mW of standard cells idle against 32.670 mW on the workload, both at TT from bench activity (own check on the final database; macros apart) | run 11 |
| clock-pin slew | 60 ps at TT (sign-off's limit for ASAP7) | sign-off, run 11: 7 of 17,440 clock pins over, worst 70.8 ps; the tree stage of commit 8ea35d2 on run 12's placement: none over 50 ps on the placement estimate (worst 49.0 ps), not yet routed | run 11; trial on run 12 |
| scan | 16 balanced chains | 16 chains of 1,089 to 1,090 flops, one lockup latch | run 11; shift simulation in CI |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and scan stitching, `signoff run --early` on the globally placed database, the floorplan and scan target check, the lane-slice report and the frozen-outline guard, each with its spoiled-input test, the scan shift simulation, and the own checks that need no routed database. The steps run side by side on at most 8 threads (`CI_THREADS`), each once the flow stages that it reads are built, and each writes its log to `build/ci/` |
| `make place` | synthesis, scan-flop swap, floorplan, power grid, global placement and placement into `build/flow/` (`FLOW_DIR` to change it, `LANES` 6 by default) |
| `make gds` | the stages after placement: `stitch`, `cts`, `groute` (global routing, then `GROUTE_ROUNDS`, 2 by default, rounds of repair on its estimate and global routing again), `route`, `eco` (timing ECO on the routed database), `fill`, `final` and the GDS (routing on `ROUTE_THREADS`, 12 by default, the detailed router running to its own end unless `ROUTE_ITERS` caps it for a trial; the ECO (`ECO_ROUTE=1`, the default) repairs slew and hold with buffers and setup by threshold swaps and routes the changed nets again, `ECO_ROUTE=0` swaps thresholds only; routing violations are carried on to the GDS, where sign-off's routing check lists them, unless `STRICT_ROUTE=1`) |
| `make signoff` | everything to the GDS, then `signoff run signoff/grumium_bf.toml` on `FLOW_DIR`'s files (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` 8 parallel jobs) with the own checks and the hand-off views beside it |
| `make density-report` | cell density of each lane band and of 20 um bins on `DENSITY_DB` (the placed database by default) |
| `make ir-estimate` | the flow's own estimate of the supply drop on `IR_DB` (the placed database by default), with voltage files in `IR_OUT`, a guide between runs |
| `make grid-trial` | the supply grid of the working tree built again on a globally routed database (`GRID_TRIAL_IN`, cells and guides unchanged) and one iteration of the detailed router on it, with its violations counted (`flow/pad_report.tcl` lists the M6 pads) |
| `make grid-drc-trial` | the grid's redrawn stack shapes (`widen_stack_vias`) applied to a final database (`WIDEN_IN`), streamed in `WIDEN_DIR`, and sign-off's drc check run there alone |
| `make route-window` | a routing trial on a window of the globally routed database (`WINDOW`, `GRID_COLUMNS`, `GRID_PITCH`, `GRID_WIDTH`), with its violations counted by type, layer and supply net |
| `make gds-picture` | the layout picture of the streamed GDS, every layer |
| `make scan-shift` | the shift simulation through every chain, and once with a link broken |
| `make own_checks`, `make views` | the own checks on the final database, and the hand-off views (abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC) |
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
- `doc/design_review.rst`: the plan's review findings and the test or run of
  each.
- `runs/`: the table of runs and a record of each run that decided something.
