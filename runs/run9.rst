Run 9: the first complete run, from global routing to sign-off
==============================================================

``make signoff SIGNOFF_ARGS=--record`` on the RTL of commit 4601a0c in
``build/flow``, from run 8's globally routed database (the stages up to
global routing had the same inputs, so their stamps held): detailed routing
on the flow of commit e0edd6e, then the timing ECO, fill, the final
database, the GDS, and the sign-off command with the project's own checks
and the hand-off views beside it. The ECO stage ran four times, as told
below; the results from the ECO on are those of the flow of commit 85adb5e.
The routing stage's comment on ``ROUTE_ITERS`` was corrected after the run,
which changes that stage's stamp but not what it runs.

Detailed routing
----------------

The routing stage ran ``detailed_route -droute_end_iter 1`` (``ROUTE_ITERS``
1), which the router takes as its last iteration counted from 0, so two
iterations ran where one was meant (the first commit of the setting said
one). Pin access took 8 minutes, the first iteration 72 minutes and the
second 110, on 12 threads; the stage took 3 hours 11 minutes and up to 41 GB.
The first iteration left 37,644 violations, the same count as run 8's from
the same global routing, and the second 7,397:

.. code-block:: text

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing  0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl       0      0      0      0    124      0     53      0     22      0      5      0
   EOL             0    261      0     24      0     91      0      7      0      3      0      0
   Metal Spacing  68     87      0     65      0    182      0     42      0   3322      0      0
   Recheck         4    382      0    285      0     26      0      0      0      0      0      0
   Short           0    110      2     70      0     71      0      8      0    157      1      2
   eolKeepOut      0   1338      0    102      0    411      0     48      0     20      0      3

``flow/drc_summary.py`` on the router's report (``route_drc.rpt``; the
second iteration's own report, ``route_drc.rpt-1.rpt``, is the same file) puts
3,784 of the 7,397 against a supply net, 3,316 of them metal spacing on M6.
Each of those markers is 0.054 um wide, the width of the M6 landing pad of a
one-cut stack (``via5_6``: 0.046 x 0.054 um on M6), and lies above or below
it: the pads sit on the rail rows, 0.27 um apart, while the M6 tracks are
0.064 um apart from 0.016 um, so a pad stands between two tracks and an M6
wire on either track is too close to it. With straps every 2.7 um for each
net there is such a pad every 1.35 um along every rail row. The rest are
mostly end-of-line rules on M2 (1,599) and M4 (502) and cut spacing on V3
and V4 (177). By 20 um tiles, the most crowded are along the south edge in
the middle (x = 80 to 160 um, y = 0 to 40 um, 2,149 markers in eight
tiles).

The per-iteration report now appears (``route_drc.rpt-1.rpt``); in runs 7
and 8 there was none because the router writes it at the end of an
iteration after the first, and both were stopped in their second.

Timing ECO
----------

Extraction in its own session (``flow/extract.tcl``, 2 minutes) and the
ECO's first reading of it, at SS for setup and FF for hold:

.. code-block:: text

   eco: before, setup -98.7 ps, hold -37.7 ps, 57 slew and 0 capacitance misses (extracted)

The whole repair (now ``ECO_ROUTE=1``) ran first (flow of commit fb11f91). ``repair_design`` put 25
buffers on 26 nets; setup repair found 1,365 failing endpoints (TNS
-25.5 ns) and reached +5.0 ps on its own estimate, with 442 cells resized
(128 up, 314 threshold swaps), 13 cloned, 115 pin swaps and one buffer; hold
repair put 319 buffers on 234 endpoints and reached +5.0 ps. Nets with new
or changed pins are timed by wire load there (EST-0027), so these are the
repair's own figures, not extracted ones. 462 cells were new, resized or
moved (up to 12.3 um) and 1,038 nets lost their wires. The router's pass on
them, a single iteration, then went over the whole block: after 7 minutes
49 seconds it was a tenth done, where the routing stage's first iteration
had been a tenth done after 3 minutes 15 seconds and finished after 72. It
was stopped, since it could not end within the session.

The ECO now repairs by default (``ECO_ROUTE=0``) only by swapping cells
between threshold flavours, which keeps every cell's layout, pins and wires:
nothing is routed again, the extracted parasitics still hold, and the stage
stops if any footprint or net changes. Slew, capacitance and hold, which
need buffers, are left.

The second start, on the swap-only path, stopped with a crash
(``GlobalRouter::addDirtyNet`` on the first swap, since the global router's
callbacks follow every master swap); it starts the router's incremental
state now (commit d391957). The third ran the swaps:

.. code-block:: text

   Repair move sequence: VTSwapSpeed
   Found 1365 endpoints with setup violations.
       final |  0 |  889 |  0 |  0 |  0 | +0.0% | -31.588 | -452.2 | -570.8 | 118 | u_thread_ctl.slot_px[102]/D
   eco: after 889 threshold swaps, no wire changed, setup -31.6 ps, hold -37.7 ps, 57 slew and 0 capacitance misses (extracted)

Setup went from -98.7 to -31.6 ps and from 1,365 failing endpoints to 118.
Hold at FF (-37.7 ps, ``scan_in[9]`` into the first flop of its chain) and
the 57 slew misses stay. The stage took 12 minutes.

The third pass's database went on through fill, the final stage and the GDS, and
sign-off's LVS found 2,302 of 99,645 nets open. Counting nets without a wire
in each database gave 0 in ``route.odb`` and 2,302 in ``eco.odb``: in the
repair session the global router's callbacks had taken the wires off every
net of a swapped cell, while the stage's own guard checked only footprints
and pins. A plain ``swapMaster`` in a fresh session keeps the wires (tried on
one inverter of an open net). The swaps are now made by
``flow/eco_apply.tcl`` on ``route.odb`` in a session of its own, which stops
if any net loses its wire, and the fourth start (flow of commit 85adb5e) made the same 889 swaps, all
99,642 wired nets keeping their wires; the sign-off run of the third pass
was stopped. Its checks
that read only the netlists and the placement had passed: size, design,
bench, coverage, placement, crossings, equiv, grid and gatesim (24 of 24 on
the final netlist); structure failed only on two constant outputs, bit 0 of
``s_axil_bresp`` and ``s_axil_rresp``, which the slave never sets (it answers
OKAY or SLVERR) and which are now listed under ``[[allow]]``.

Fill, final database and GDS
----------------------------

From the second ECO pass on: fill placed 652,915 filler cells and left no
row empty (30 seconds); the final stage wrote the database, DEF and netlist,
then extracted and timed (6 minutes); the GDS took 58 seconds:

.. code-block:: text

   worst slack max -31.6
   tns max -570.8
   worst slack min -37.7
   Design area 21669 um^2 52% utilization.
   technology vias in use: VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
   wrote build/flow/final.gds

The final stage reads what the ECO read. In the first pass, with 2,302 nets
unwired, it had read +2.0 ps: nets without wires carry no parasitics. The
final report lists 57 slew misses, the worst 406 ps against 320 ps on
``gen_bank[1].u_echo_ram``.

.. image:: run9_gds.png

*Signal metals M2 to M7 and their vias of the GDS of run 9 (``make
gds-picture`` at 1,200 pixels): the eight echo SRAMs in two rows of four at
the centre and the weight SRAM at the south-west, under their wiring.*

Sign-off
--------

The first sign-off run on the final database of the fourth ECO pass was
stopped when its session ended, before routing, ir, clocks and the rest had
printed. It was run again on the same files (``signoff run
signoff/grumium_bf.toml -D flow=build/flow -j 8 --record``, the sign-off
half of ``make signoff``, since the routing stage's stamp had changed with
its comment), with the own checks and the views beside it. It took about
90 minutes and printed (times left out; each open item carries its row of
``signoff/pending``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  lvs          6 of 7 items passed
           fail shorts: 130 shorts: VDD to VSS to _034_ to bank_rdata[147], ...
   PASS  gatesim      24 of 24 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 57 pins over; worst gen_bank[1].u_echo_ram._33939_/A 0.4058 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst gen_lane[2].u_lane.tx_q[20]/D 0.3397 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst gen_lane[2].u_lane.tx_q[20]/D 0.3343 ns (at most 0.32)
           (the same three in shift)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.031588 ns, u_thread_ctl.candidate_zone[3]/QN to u_thread_ctl.slot_px[102]/D; 65 of 35913 endpoints miss, by 0.5708 ns in all
           fail hold/func/SS: -0.018224 ns, scan_in[9] to u_bank_arb.route_high_q[5][7]/SI; 2 of 35913 endpoints miss
           fail hold/func/TT: -0.024333 ns, same path; 12 of 35913 endpoints miss
           fail hold/func/FF: -0.027016 ns, same path; 77 of 35913 endpoints miss, by 0.4409 ns in all
           (the same three hold figures in shift)
   OPEN  drc          3 of 17 items passed
           fail rule/M6.S.1: 478, M6.AUX.3: 140, M4.S.1: 84, M4.S.2: 70, M4.AUX.3: 32, M5.S.2: 6,
                M3.W.1: 4, M5.S.1: 4, M7.AUX.3: 2, V4.S.1-2-3: 7, V5.S.1-2-3: 3, M7.W.3: 978, 2 more
           note: the deck ran on 92 of the die's 459 windows
   PASS  mutants      2 of 2 items passed
   OPEN  rtl          5 of 6 items passed
           fail registers: 2652 of 17269 registers' next states differ from the RTL: lane_first_q[1][0], ...
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 123.52 ps (at most 60), gen_bank[4].u_echo_ram.capture_q/CLK; 75 of 17445 pins over
           fail slew/shift/TT: the same
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.59471 % (at most 3), 4.16 mV at clkbuf_5_28_0_thread_clk_regs
           drop/VSS: 0.71443 % (at most 3), 5 mV at clkbuf_1_0_0_tx_clk_regs
           note: static, with ideal supplies: VDD over its 95 pin shapes on M9; VSS over its 96 pin shapes on M9
   OPEN  routing      4 of 36 items passed
           fail rules/Lef58EolKeepOut/M2: 1338, rules/Lef58EolKeepOut/M4: 411, rules/Lef58CutSpacingTable/V3: 124, ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL grumium_bf (not signed off): 21 passed; failed: clocks; open: rtl, routing, drc, lvs, slack, electrical

The verdict is FAIL because clocks had no row in ``signoff/pending`` when
the run began; its row now stands there with the figure above, so every
miss of run 9 is listed. The run wrote ``runs/signoff.csv``.

- LVS found no open net (the third pass's database had 2,302). Setup equals
  the flow's own reading (-31.6 ps); hold at FF reads -27.0 ps against the
  flow's -37.7 ps.
- The drop is 0.71% worst (VSS) against the 3% limit, with the M9 straps as
  ideal supplies; the flow's own estimate had read 2.04% on run 8's
  placement.
- Clocks: the worst of the 75 clock pins over 60 ps at TT is an echo bank's
  ``capture_q``, on one of the two leaf nets of the register tree
  ``clk_regs``, which serves 14 registers, each bank's ``capture_q`` among
  them. Tree and port skew pass (41.5 ps against 44.4 ps at SS for
  ``clk``).
- M7.W.3's 978 markers are the M7 pads of the five-cut stacks that join the
  SRAMs' supply pins (M4) to the M9 straps: 0.512 um wide, sixteen times
  M7's minimum width (marker at 164.84, 92.79 um; stack at 164.835,
  92.76 um). Four cuts give 0.392 um.
- rtl: the proof paired registers by name, and synthesis had packed pairs
  of the top's pipeline words into wide words (``lane_tx_q[1][0..41]`` held
  the RTL's ``lane_tx_q[2]`` and ``lane_tx_q[3]``), so the names matched
  other words of the RTL's arrays. The check's list of unproved points
  (``rtl/points.txt``) names 99 registers of ``lane_first_q``,
  ``lane_last_q`` and ``lane_tx_q`` as differing and 2,553 more as
  unmatched. Synthesis now maps arrays word by word (``memory -nowiden``);
  on that synthesis's scan netlist (88,015 cells, 17,439 flops) ``signoff
  run --only rtl`` passes every item, with 801 of 55,326 points resting on
  random cycles. Run 9's layout keeps the old netlist.

Own checks on the final database (``build/flow/own_checks.log``):
four-state run after reset PASS (RTL, synthesized and final netlists, 8
control outputs known in all 637 cycles), lane slices PASS (3,024
registers), SLVT 1.60% of 98,908 cells PASS, idle power PASS (1.200 mW of
standard cells at TT, 3.4% of the workload's 35.370 mW; macros 1.160 mW
apart). The hand-off views were written (Liberty at SS and FF, each in a
session of its own).

What this leaves for the next run
---------------------------------

- The stacks' M4 and M6 landing pads: 3,316 of the 7,397 routing violations
  are M6 wires too close to them. Read from the grid afterwards: pdngen's
  generated M5-M6 via has an M6 box of 0.046 x 0.054 um (its cut enclosed
  on all four sides), where the kit's own VIA56 has 0.046 x 0.032, and the
  minimum-area patch over each stack's M6 pads is a 0.054 um square. So
  each pad stands a wire and a half tall across the M6 tracks, off-track,
  every 1.35 um along every rail row. The drop read 0.71% against 3%, so
  fewer stacks are affordable too.
- The clock tree's long leaf wires (``clk_regs``): 75 clock pins over 60 ps
  at TT.
- Hold and slew: the swap-only ECO cannot buffer. Either the ECO's router
  pass is made cheap enough (it went over the whole block for 1,038 nets),
  or hold and slew are repaired with margin before detailed routing.
- A checkpoint after each router iteration: ``detailed_route_debug
  -snapshot_dir`` with ``set_debug_level DRT snapshot 1`` writes the
  database after each iteration (read in the router's source, not yet
  tried), so a long route could be stopped and used at any iteration.
