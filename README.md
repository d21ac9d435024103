# grumium-bf

grumium-bf is the receive beamformer of a handheld ultrasound SoC, built as one
flat ASAP7 hard macro, `grumium_bf`. It takes echo samples of all 64 receive
channels on a 64-bit AXI4-Stream, forms up to eight receive lines per emission
by delay-and-sum (table square-root focusing, virtual-source transmit model,
1/16-sample interpolation, apodization), and streams 24-bit beamformed samples
with their line numbers on a 32-bit AXI4-Stream. The core runs at 1.125 GHz
(`clk`) and the AXI4-Lite register file at 562.5 MHz (`cfg_clk`), with eight
echo-buffer SRAMs and one weight SRAM (`fakeram_256x64`).

![routed layout, run 9](runs/run9_gds.png)

*Signal metals M2 to M7 and their vias in the GDS of run 9 (RTL 4601a0c,
flow 85adb5e from the ECO on): eight echo SRAMs in two rows of four at the
centre and the weight SRAM at the south-west, under their wiring.*

## Status

Not signed off. The RTL, reference model and bench are complete at full size,
and the RTL is frozen. Run 9 (`runs/run9.rst`) is the first complete run:
detailed routing, the timing ECO, fill, the final database, the GDS and the
sign-off command in both modes at every corner, with the project's own
checks and the hand-off views. Its sign-off (`signoff run ... --record` on
run 9's final database, the sign-off half of `make signoff`) printed
`SIGNOFF FAIL`: 21 checks passed, ir among them (0.71% worst drop against
3%); clocks failed, having had no row in `signoff/pending` when the run
began; rtl, routing, drc, lvs, slack and electrical were open. Every miss
of run 9 now stands in `signoff/pending` with its figure:

- routing: the detailed router stopped after two iterations (3 hours 11
  minutes on 12 threads, up to 41 GB) with 7,397 violations, 3,316 of them
  M6 spacing to the supply stacks' M6 landing pads. pdngen's M5-M6 via puts
  a 0.046 x 0.054 um box on M6 and a 0.054 um square patch over it, a wire
  and a half tall across the M6 tracks, off-track, every 1.35 um along every
  rail row.
- drc: 14 rules on the 92 windows checked; M7.W.3's 978 markers are the
  0.512 um M7 pads of the five-cut stacks over the SRAMs' supply pins.
- lvs: 130 shorts, no open net.
- slack: setup -31.6 ps at SS (65 endpoints) after the ECO's threshold
  swaps; hold -27.0 ps at FF (77 endpoints, worst `scan_in[9]` into its
  chain's first flop), which the swap-only ECO cannot buffer.
- electrical: slew over 320 ps on 57 pins at SS (worst 405.8 ps) and 3 at TT
  and FF.
- clocks: clock-pin slew at TT over 60 ps on 75 of 17,445 pins (worst
  123.5 ps, a leaf net of the `clk_regs` tree).
- rtl: 2,652 registers differ in the proof. Traced to synthesis, which had
  packed pairs of pipeline words into wide words whose register names match
  other words of the RTL's arrays; synthesis now maps arrays word by word,
  and `signoff run --only rtl` passes every item on that synthesis's scan
  netlist (not yet on a layout).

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
- Clock tree (run 8): `cfg_clk` within 1 ps of `clk`'s mean arrival at SS,
  setup -10.4 ps and TNS -0.025 ns after repair (ten endpoints), hold +7.1 ps
  at FF, 4,946 hold buffers.
- Global routing (run 8): no overflow at 22.4% usage.
- A complete run (run 9): detailed routing, the timing ECO, fill, the final
  database, netlist, SPEF and GDS (`make gds`), and the sign-off command in
  both modes with the own checks and the views beside it (`make signoff`).
  The ECO's threshold swaps are made in a session of their own, which stops
  if any net loses its wire (in the repair session 2,302 nets did). The
  sign-off run went through every check in both modes at every corner
  (`runs/run9.rst`); each miss stands in `signoff/pending` with its figure.
- The drop (run 9, sign-off): 0.71% worst against 3%.
- Own checks on run 9's final database: all pass, idle power 3.4% of the
  workload's (at most 15%).
- Own checks for what sign-off does not measure (`checks.mk`): four-state
  simulation after reset (RTL and netlists), lane slice report, SLVT share,
  idle against sustained power; each is seen to fail on a spoiled input.

Open:
- Routing: run 9's router left 7,397 violations after two iterations. On
  run 9's own placement, the grid of this commit (stacks on M6 tracks with
  one-wire M6 pads) took the router's first iteration from 37,644
  violations to 29,197 (M6 spacing from 8,186 to 476) and from 71.5 to 53.6
  minutes (`runs/pad_trial.rst`). What is left is mostly M2 at the cells'
  pins (about 15,500 after the first iteration), then M3 and M4; a second
  trial with the stacks on M4 tracks as well is the next measurement. No
  run has yet been routed with the new grid.
- Timing: the global routing stage now repairs on its own estimate in two
  rounds; run 10 (`runs/run10.rst`) reached -36.8 ps setup (TNS -4.33 ns)
  and -4.5 ps hold at global route with no slew miss, where run 9 had
  -100.3 ps and -43.5 ps there. Run 10 has not been routed in detail; the
  ECO after routing still swaps thresholds only.
- Clock-pin slew: the tree leaves leaf nets of up to about 100 um (half
  perimeter) with 6 to 9 registers, such as `clk_regs`'s two leaves, which
  gave 123.5 ps at TT against 60 ps after routing (75 pins over in run 9);
  59 of run 10's 3,091 clock nets are over 60 um.
- rtl: synthesis now keeps the RTL's word and bit in every array register,
  and the check passes on that synthesis's scan netlist, but no layout of
  it has been through sign-off yet.
- The root gates' enable path (`u_clock_ctl.gate_open_reg` to
  `u_gate_sum.u_icg/ENA`) was -5.3 ps after the tree in run 6; its register
  is clocked at the end of the tree and the gate at its root. In run 8 it is
  not among the ten worst paths after the tree, but it has not been closed
  by design.
- Hold repair after the tree inserts about 5,000 buffers (4,946 in run 8),
  most of them on scan links between flops of different leaf clocks.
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
| core clock | 1.125 GHz at SS with OCV | WNS +0.3 ps, TNS 0 after placement (ideal clocks, run 8); -10.4 ps after the clock tree (run 8); -98.7 ps on extracted parasitics after routing, -31.6 ps (TNS -0.57 ns, 118 endpoints) after the ECO's threshold swaps (flow's own timing); sign-off: -31.6 ps at SS in `func`, 65 of 35,913 endpoints (`u_thread_ctl.candidate_zone[3]` to `slot_px[102]`); `shift` meets setup; run 10 at global route after two repair rounds: -36.8 ps, TNS -4.33 ns | run 9, RTL 4601a0c, flow e0edd6e (routing) and 85adb5e (ECO on); run 10, flow a9ca6b4 (global route) |
| AXI4-Lite clock | 562.5 MHz, synchronous | timed together with `clk`; `cfg_clk` mean arrival within 1 ps of `clk`'s after the tree | run 8 |
| throughput | 0.65 taps per lane-cycle (5.2 at 8 lanes) | 4.745 taps per cycle at 6 lanes, 0.79 per lane | bench `+test=workload`, 2a57476 |
| size | about 50,000 instances | 87,781 cells after synthesis (88,015 with arrays mapped word by word, run 10); 21,669 um2 of cells (52%) after the clock tree | runs 6, 8 and 10 |
| outline | 1.6:1, long side east-west, 48% | frozen core 257.796 x 160.92 um, 1.602:1, 48.0% at the floorplan | run 6, commit 2a57476 |
| pins | echo west, output east, AXI4-Lite and pulse south | 251 pins on their edges | run 6 |
| SLVT share | at most 25% of cells | 1.60% of 98,908 cells after the ECO's swaps (own check on the final database) | run 9 |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply straps on M8 and M9; global routing with no overflow (22.4%); detailed routing stopped after two iterations with 7,397 violations | runs 8 and 9 |
| lane registers | in their bands, ordered by bit | 3,024 registers in band and in bit order on the final database (own check) | run 9 |
| hold at FF | met | +7.1 ps after the clock tree (run 8); -37.7 ps on extracted parasitics after routing, not repaired (the swap-only ECO adds no buffers); sign-off: -27.0 ps at FF (77 endpoints), -24.3 ps at TT and -18.2 ps at SS in both modes, worst on `scan_in[9]` into its chain's first flop; run 10 at global route: -4.5 ps (two scan links) | runs 9 and 10 |
| static IR drop | 3% per rail | sign-off: 0.71% worst (VSS, 5.0 mV), 0.59% on VDD, static, with the M9 straps as ideal supplies; the flow's own estimate had read 2.04% (FF, default activity) | run 9 |
| idle power | 15% of the sustained figure | 3.4%: 1.200 mW of standard cells idle against 35.370 mW on the workload, both at TT from bench activity (own check on the final database; macros apart) | run 9 |
| scan | 16 balanced chains | 16 chains of 1,090 to 1,091 flops, one lockup latch | run 6; shift simulation in CI |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and scan stitching, `signoff run --early` on the globally placed database, the floorplan and scan target check, the lane-slice report and the frozen-outline guard, each with its spoiled-input test, the scan shift simulation, and the own checks that need no routed database |
| `make place` | synthesis, scan-flop swap, floorplan, power grid, global placement and placement into `build/flow/` (`FLOW_DIR` to change it, `LANES` 6 by default) |
| `make gds` | the stages after placement: `stitch`, `cts`, `groute` (global routing, then `GROUTE_ROUNDS`, 2 by default, rounds of repair on its estimate and global routing again), `route`, `eco` (timing ECO on the routed database), `fill`, `final` and the GDS (routing on `ROUTE_THREADS`, 12 by default, with the detailed router's last iteration `ROUTE_ITERS`, counted from 0, 1 by default (two iterations); routing violations are carried on to the GDS, where sign-off's routing check lists them, unless `STRICT_ROUTE=1`) |
| `make signoff` | everything to the GDS, then `signoff run signoff/grumium_bf.toml` on `FLOW_DIR`'s files (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` 8 parallel jobs) with the own checks and the hand-off views beside it |
| `make ir-estimate` | the flow's own estimate of the supply drop on `IR_DB` (the placed database by default), with voltage files in `IR_OUT`, a guide between runs |
| `make grid-trial` | the supply grid of the working tree built again on a globally routed database (`GRID_TRIAL_IN`, cells and guides unchanged) and one iteration of the detailed router on it, with its violations counted (`flow/pad_report.tcl` lists the M6 pads) |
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
