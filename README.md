# grumium-bf

grumium-bf is the receive beamformer of a handheld ultrasound SoC, built as one
flat ASAP7 hard macro, `grumium_bf`. It takes echo samples of all 64 receive
channels on a 64-bit AXI4-Stream, forms up to eight receive lines per emission
by delay-and-sum (table square-root focusing, virtual-source transmit model,
1/16-sample interpolation, apodization), and streams 24-bit beamformed samples
with their line numbers on a 32-bit AXI4-Stream. The core runs at 1.125 GHz
(`clk`) and the AXI4-Lite register file at 562.5 MHz (`cfg_clk`), with eight
echo-buffer SRAMs and one weight SRAM (`fakeram_256x64`).

![floorplan, run 16](runs/run16_floorplan.png)

*Run 16's final database (`make floorplan-picture`): the eight echo SRAMs in
two rows of four at the centre, the weight SRAM at the south-west, the six
lane bands at the west and east edges, the other units coloured, and the
signal routing faint.*

## Status

Signed off. Run 16 (`runs/run16.rst`) gives `SIGNOFF PASS` for `grumium_bf`
with the locked limits, die-area goal included: 29 checks pass and none is
pending (`signoff/pending` is empty). The own checks and the view test pass
on its final database, and `runs/signoff.csv` is its record. Run 16 started
from an empty build folder on the frozen RTL of commit 4601a0c. Its stages
to the detailed route ran on the stage files of commit 3c6ec20, and the
ECO, fill, final and GDS stages on those of commit e4380c3; the sign-off
ran on commit 685467d (committed views and `[[rebuilt]]`). No stage file
changed between e4380c3 and the sign-off. The run was driven by several
`make` calls while the ECO was being finished, so it is not yet one
uninterrupted `make signoff` from a clean checkout. That run is the release
run below.

| figure | run 16 sign-off |
|---|---|
| setup, SS, `func` | +4.5 ps (71,984 timed endpoints) |
| hold, FF | +4.5 ps |
| clock-pin slew, TT | 47.8 ps at most (limit 60) |
| clock latency, skew | 506.5 ps latency, 220.0 ps clock skew, 60.3 ps port skew (sign-off's figures; the clocks check passes) |
| static drop | 0.80% (5.6 mV; limit 3%) |
| power | 59.3 mW (each SRAM taken as 2 mW) |
| cells, area | 99,563 placed, 15,225 um2 of cells, 52.4% with the SRAMs |
| wire | 708 mm, no router violation, no short, drc and lvs pass |

What closed it, against run 15 (`runs/run15.rst`, `SIGNOFF FAIL` on slack,
electrical and clocks):

- The ECO, its router pass and the final stage read the SDC after the
  extracted parasitics, as sign-off does, so that the port budgets count
  from the same reference register (hold on the routed database read +1.2
  ps where run 15's ECO had read -13.9 ps).
- The ECO repairs slew and capacitance at their limits on extracted
  parasitics. Run 15's 20% margin split nets that met their limits and
  routed 15 slew misses.
- The ECO splits clock leaf nets whose register clock pins exceed 55 ps at
  TT (`flow/eco_clock.tcl`): the two nets behind run 15's 14 clock-pin
  misses (86.0 and 71.8 ps routed) now read 48.4 ps at most.
- A second repair round on the router pass's extraction, routed again,
  mended the hold misses that the split left (-13.4 ps to +4.5 ps).

Issue 13's hand-off views are committed under `views/` from run 16 and held
equal to the build by sign-off. No release 1.0 has been made yet: the
release run from a clean checkout has not been started.

### Closed

- Specification, interface, integration notes and design review table
  (`doc/`); each review finding has its test or run in the review table.
- Reference model and its generated cases; the whole RTL at `LANES` = 6
  (`runs/sizing.rst`), frozen at commit 4601a0c with the outline of commit
  2a57476 (die 262.116 x 165.24 um, core 257.796 x 160.92 um).
- The bench: bit-exact against the model, 16 of 16 at sign-off, coverage 3
  of 3, 4.745 taps per cycle; mutants 96.7% (control logic 95%). The two
  surviving mutants are proved unable to change a port (below).
- Scan: 16 chains of 1,089 to 1,090 flops with one lockup latch, stitched by
  placement; the shift simulation passes every chain and fails on a broken
  link.
- Every sign-off check, on run 16.
- Own checks on run 16's final database: four-state simulation after reset
  (RTL, synthesized netlist, final database), lane slices (3,024 registers
  in band and bit order), SLVT share 1.67% of 99,563 cells, idle power 3.3%
  of the workload's, utilization 51.9% of the core (48.8% at placement,
  48.1% at the floorplan), and the view test. Each check is seen to fail on
  a spoiled input.
- Hand-off views (`make handoff`): GDS, abstract LEF, Liberty at SS and FF
  each from a session of its own, netlist, SPEF and the SDC of each mode.

### Open

- Release 1.0: `make signoff` from a clean checkout with an empty build
  folder, recorded, and the README's release section from it.
- The tree and global-route stages still read the SDC ahead of their
  parasitics, so their port budgets count from a register chosen on
  unwired clock nets (2.0 ps early at SS, 4.3 ps late at FF on run 16's
  tree database). Changing them redoes those stages and was left to the
  next full run.
- The lane-base mutant's proof rests on one environment assumption. Its
  proof on the RTL (`prove.sh lane_base_env`) is undecided, and no
  counterexample was found in the first 60 cycles (below).
- The clock split is made after routing. The tree stage's rule (a leaf net
  whose farthest sink lies over 40 um from its driver) misses nets that
  the router takes on M3, and the ECO mends them at the cost of a second
  router pass (87 minutes for the stage in run 16).

### Verification notes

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
  reasoning above about the thread unit and the accumulator, and its proof
  on the RTL is undecided (see the environment harness below). Each proof has a twin on an input that reaches a port, which must
  end in a counterexample. The twins run in bmc mode and compare the ports
  alone, and the `third_last` twin searches with the geometry inputs at zero
  (`elem_x0`, `pitch`, the transmit source, the line starts and steps,
  `zone_start`), which keeps its arithmetic constant. `prove.sh` exits with
  0 for proved, 1 for a counterexample and 3 for undecided or timed out
  (`PROOF_SECONDS`, 3600 s by default), and anything else fails the target.
  The first four results below are from commit 3da07f5 and the last three
  from commit 0860737, one core each.

  | Command | Input | Engine | Result | Time | Memory |
  |---|---|---|---|---|---|
  | `prove.sh third_last` | mutant | `abc scorr; pdr` | proved (frame 1) | 58 s | 412 MB |
  | `prove.sh lane_base` | mutant | `smtbmc z3`, induction depth 1 | proved | 7 s | 56 MB |
  | `prove.sh third_last_load` | inverse loaded | `abc bmc3`, depth 40 | counterexample, `issue_last` at step 32 | 802 s | 317 MB |
  | `prove.sh lane_base_any` | no assumption | `smtbmc yices`, depth 20 | counterexample, `req_valid` at step 9 | 3 s | 45 MB |
  | `prove.sh lane_base_env`, `PROOF_SECONDS=1200` | the assumption, asserted on the RTL | `abc pdr` | timed out, undecided (frame 43) | 1,200 s | 323 MB |
  | `prove.sh lane_base_env_bound` | the assumption, asserted on the RTL | `abc bmc3`, depth 60 | no counterexample (exit 3) | 24 s | 321 MB |
  | `prove.sh lane_base_env_spoiled` | queued base on the issue bus | `abc bmc3`, depth 40 | counterexample, `base_held` at step 30 | 20 s | 318 MB |

  ABC's `scorr` merges the registers that it proves equal by induction
  before PDR starts, and PDR then closes the rest. Without it PDR on the
  same miter was still undecided after 10 minutes (frame 23), and `smtbmc`
  needed 7 minutes with yices and 6 with z3. For the lane, z3 closes the
  induction in seconds, while yices had not ended after 20 minutes. The
  invariants were seen failing on the twins' inputs with them kept in
  (the tag word at step 9, the `third_last` phase relation at step 17).

  The environment harness (`lane_base_env`) asserts the base miter's
  assumption on the RTL. It holds the whole top, started from zeros with
  every input free (reset included) as the miter is, and reads lane 0's own
  `rst`, `issue_valid`, `issue_base` and `busy`. The clock gates are taken
  as open, because every unit in the cone sits behind a root gate with the
  same enable. The thread and transmit units, the base delay line, lane 0,
  the adder tree, the accumulator and the arbiter's lane 0 queue, credits
  and routes are RTL. The register file, ingress, weight unit and SRAMs,
  the other lanes' products and the tests that only hold issue back (data
  readiness, arbiter age order and ingress priority, output room) are cut
  to free inputs, which only adds behaviour. The script gives the reason
  for each cut. What remains is 374 register bits.

  A proof has to carry this argument. The base changes only when no line
  runs, a line ends only when its last point has retired, and a point
  retires five cycles after the adder tree takes its last group. Once the
  emission's last group is taken, lane 0 holds no group, tap or window, so
  `busy` is low before the base can change. The argument also needs a
  thread's floor queue (two points) never to overflow. While the first
  point's last group is in the adder tree, at most four groups of the
  second point have been taken. With at most 16 groups in flight, the
  third point's last group can therefore be issued one cycle after the
  first point retires at the earliest.

  PDR did not decide. It timed out at frame 43 in the run above and
  after 2,700 s (409 MB) in an earlier run on the same harness, so the
  assumption is still not proved. The 1,200 s run exited with 1 instead of
  3, because the closing grep of `prove.sh` found no `DONE` line, which
  commit b2b27de mends. An induction with helper invariants over the
  accumulator's group queue (the group index of each
  queued group, the groups of a thread in order point after point, the
  ends in the queue and the adder tree counted against the thread's floor
  queue, the groups after a retiring end) did not return within 25 minutes
  with yices, and the same invariants under PDR (outputs joined by
  `orpos`) were undecided after 40 minutes, so they are not part of the
  harness. The bounded check found no counterexample in the first 60
  cycles from zeros, and the spoiled thread unit, which shows the queued
  emission's base on the issue bus, fails at step 30. These three runs are
  not part of `make mutant-proofs`, since an undecided proof would fail it
  on every run.
- The floor term `~limit[i]` stuck at 0 in the thread unit, which held the
  ring back for a cycle at round steps, is caught by the fill behind a held
  output in the backpressure run.
- Requests that lose arbitration can take up to 46 cycles from issue to
  crossbar output (seen in the broadside case at 200 mm, where adjacent
  straddling lanes share a bank); the specification bounds only the
  conflict-free path (16 cycles).
- The model's span check compares points of the same index across lines, not
  points that run at the same time.
- No limit of the specification has been found to misstate the
  requirements.

## Targets and results

Figures from run 16 (RTL 4601a0c; flow as in the status above) unless named.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 1.125 GHz at SS with OCV | sign-off: setup +4.5 ps at SS in `func` (5% derates, 27 ps uncertainty); WNS +0.3 ps after placement (ideal clocks), -4.2 ps after the clock tree, -19.6 ps at global route, -14.8 ps on extracted parasitics after routing, +4.5 ps after the ECO | run 16, e4380c3 |
| AXI4-Lite clock | 562.5 MHz, synchronous | timed together with `clk`; the clocks check passes (port registers of both clocks within the bar) | run 16 |
| throughput | 0.65 taps per lane-cycle (5.2 at 8 lanes) | 4.745 taps per cycle at 6 lanes, 0.79 per lane | bench `+test=workload`; sign-off goals, run 16 |
| size | about 50,000 instances | 88,006 cells after synthesis (arrays mapped word by word); 99,563 cells placed and 15,225 um2 of cells at sign-off, 52.4% with the macros | run 16 |
| outline | 1.6:1, long side east-west, 48% | frozen core 257.796 x 160.92 um, 1.602:1, 48.1% at the floorplan; 51.9% after routing (own utilization report) | run 16 (outline of commit 2a57476) |
| pins | echo west, output east, AXI4-Lite and pulse south | 251 pins on their planned edges and layers (view test on the abstract LEF) | run 16 |
| SLVT share | at most 25% of cells | 1.67% of 99,563 cells (own check on the final database) | run 16 |
| routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply straps on M8 and M9; detailed routing to no violation in seven iterations, both ECO router passes clean; routing, drc and lvs pass | run 16 |
| lane registers | in their bands, ordered by bit | 3,024 registers in band and in bit order on the final database (own check) | run 16 |
| hold at FF | met | sign-off: +4.5 ps (after the ECO's 59 hold buffers in two rounds) | run 16 |
| static IR drop | 3% per rail | sign-off: 0.80% worst (5.6 mV), static, with the M9 straps as ideal supplies | run 16 |
| power | idle at most 15% of the sustained figure | idle 1.080 mW of standard cells against 33.070 mW on the workload (3.3%), at TT from bench activity; with the SRAMs' Liberty power, 2.240 mW idle and 41.100 mW on the workload; sign-off's figure 59.3 mW with each SRAM taken as 2 mW | run 16 |
| clock-pin slew | 60 ps at TT (sign-off's limit for ASAP7) | sign-off: 47.8 ps at most | run 16 |
| scan | 16 balanced chains | 16 chains of 1,089 to 1,090 flops, one lockup latch | run 16; shift simulation in CI |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and scan stitching, `signoff run --early` on the globally placed database, the floorplan and scan target check, the lane-slice report and the frozen-outline guard, each with its spoiled-input test, the scan shift simulation, and the own checks that need no routed database. The steps run side by side on at most 8 threads (`CI_THREADS`), each once the flow stages that it reads are built, and each writes its log to `build/ci/` |
| `make place` | synthesis, scan-flop swap, floorplan, power grid, global placement and placement into `build/flow/` (`FLOW_DIR` to change it, `LANES` 6 by default) |
| `make gds` | the stages after placement: `stitch`, `cts`, `groute` (global routing, then `GROUTE_ROUNDS`, 2 by default, rounds of repair on its estimate and global routing again), `route`, `eco` (timing ECO on the routed database), `fill`, `final` and the GDS (routing on `ROUTE_THREADS`, 12 by default, the detailed router running to its own end unless `ROUTE_ITERS` caps it for a trial; the ECO (`ECO_ROUTE=1`, the default) repairs slew and hold with buffers and setup by threshold swaps and routes the changed nets again, `ECO_ROUTE=0` swaps thresholds only; routing violations are carried on to the GDS, where sign-off's routing check lists them, unless `STRICT_ROUTE=1`) |
| `make signoff` | everything to the GDS, the hand-off views (which sign-off holds equal to `views/`), then `signoff run signoff/grumium_bf.toml` on `FLOW_DIR`'s files (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` 8 parallel jobs) with the own checks and the view test beside it |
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
| `make floorplan-picture` | the README's picture: SRAMs, lane bands and units coloured, with the signal routing faint, from `FLOORPLAN_PICTURE_DB` (the final database by default) |
| `make own_utilization` | standard cells and macros over the core on the final database, beside the placed database's figure (part of `make own_checks`) |
| `make mutant-proofs` | the proofs that the two surviving mutants cannot change a port, and their twins, which must end in counterexamples |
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
