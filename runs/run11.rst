Run 11: the new grid, synthesis, tree and repair rounds, from synthesis to sign-off
==================================================================================

``make signoff FLOW_DIR=build/flow SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``
after ``make groute``, on the RTL of commit 4601a0c (frozen) and the flow of
commit b9f977d, from an empty build folder (the session's machine came up
without the earlier ones): synthesis that maps arrays word by word, the
supply stacks on M6 tracks with one-wire M6 pads and four-cut SRAM stacks,
a clock tree with leaf clusters held to 40 um and clock wires over 60 um
buffered, two repair rounds on the global router's estimate
(``ROUTE_THREADS`` 12, ``GROUTE_ROUNDS`` 2), detailed routing with two
iterations, the threshold-swap ECO, fill, the final database, the GDS, and
the sign-off command with the own checks and the views beside it.

Synthesis to global routing
---------------------------

.. code-block:: text

   stage        time     result
   synthesis    67 s     88,015 cells, 17,439 flops, 361 clock gates (as run 10)
   scan swap    18 s     17,439 flops to SDFHx1
   floorplan    3 s      48.1% of the frozen core
   power grid   205 s
   gplace       605 s
   placement    249 s    WNS +0.3 ps, TNS 0 at SS (ideal clocks), hold -7.7 ps at FF
   stitching    20 s     16 chains of 1,089 to 1,090 flops, one lockup latch
   clock tree   1,294 s  before repair -243.8 ps setup, -107.0 ps hold;
                         after: setup -9.2 ps (TNS -0.10 ns), hold +7.9 ps at FF,
                         5,132 hold buffers, 21,641 um2 (52%)
   global route 251 s    first route, then two repair rounds (885 s and 541 s)

On the global router's parasitics (SS setup, FF hold, ``scan_en`` at 0;
the shift paths with ``scan_en`` free read the same hold):

.. code-block:: text

   step                      setup     TNS        hold     slew misses  area
   first global route        -98.2     -29.44 ns  -26.4    49           21,641 um2
   after round 1             -20.5      -2.05 ns   +1.4    52           21,721 um2
   after round 2             -25.8      -0.97 ns   +1.2    14           21,732 um2 (52%)

   run 10, after round 2     -36.8      -4.33 ns   -4.5     0

Round 1 resized 558 cells (140 up, 418 threshold swaps), cloned 14, added
262 buffers and 668 hold buffers; round 2 resized 102, added 35 buffers and
77 hold buffers. The last global route has no overflow at 22.1% usage (M2
42.1%, M3 34.7%, M4 28.1%), 848 mm of wire. The worst setup paths run from
``u_ingress.written`` into the thread unit's ``need_ok`` and from
``u_thread_ctl.candidate_zone[2]`` into ``slot_floor``. The slew misses left
are the crossbar's inputs behind the echo banks' read-data inverters
(``INVx1`` driving six loads over about 50 um, up to 408 ps against 320 ps),
on nets that the last global route lengthened after the repair.

Detailed routing
----------------

``detailed_route`` with two iterations (``ROUTE_ITERS`` 1) on 12 threads:
pin access 4 minutes, the first iteration 32 minutes (28,399 violations),
the second 47 minutes (3,496); the stage took 84 minutes and up to 41.8 GB.
Run 9, on the old grid and synthesis, took 191 minutes for the same two
iterations and left 37,644 and then 7,397.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    101      0     49      0      9      0      7      0
   EOL                  0    212      0      8      0     92      0      6      0      2      0      0
   Metal Spacing       77     89      0     59      0    161      0     25      0      4      0      1
   Recheck              5    415      0    277      0     30      0      0      0      0      0      0
   Short                0    106      1     67      0     59      1      3      0      2      0      0
   eolKeepOut           0   1152      0     40      0    391      0     35      0      9      0      0

``flow/drc_summary.py`` on ``route_drc.rpt`` puts 244 of the 3,496 against
a supply net (M4 spacing 86, M3 short 48, M4 short 42, M4 end-of-line 35);
M6 spacing to the stacks' pads, 3,322 of run 9's, is down to 4 in all. Most
of what is left is end-of-line keep-out and rechecks on M2 at the cells'
pins (1,567) and on M3 and M4.

Timing ECO, fill, final database and GDS
----------------------------------------

Extraction (70 s) and the swap-only ECO (347 s):

.. code-block:: text

   eco: before, setup -30.6 ps, hold -5.0 ps, 52 slew and 0 capacitance misses (extracted)
   eco: after 277 threshold swaps, no wire changed, setup -14.0 ps, hold -5.0 ps, 52 slew and 0 capacitance misses (extracted)
   eco: 277 threshold swaps made on route.odb, all 100958 wired nets keep their wires

Fill placed 650,759 filler cells (19 s), the final stage took 202 s and the
GDS 28 s. The final report reads setup -14.0 ps at SS (TNS -0.157 ns; the
worst paths run from ``u_thread_ctl.candidate_zone[2]`` through the weight
unit's tag compare into ``slot_need``), hold -5.0 ps at FF
(``s_echo_tdata[11]`` into ``u_ingress.beat_data[11]``; four more endpoints
below zero, two of them scan links), and 52 slew misses, all on the echo
banks' read data into the crossbar (worst 464.1 ps against 320 ps at
``u_xbar._44408_/B2``, behind ``gen_bank[2].u_echo_ram._42817_``, an
``INVx1`` driving six loads): the same nets read 388 ps at the last global
route, which the second round's repair, made on the first round's
estimate, did not see.

Sign-off
--------

``signoff run signoff/grumium_bf.toml -D flow=build/flow -j 12 --record``
(the sign-off half of ``make signoff``) took 56 minutes and printed:

.. code-block:: text

   SIGNOFF FAIL grumium_bf (not signed off): 21 passed; failed: rtl; open: routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl failed only on its pending row: every item passed (76 of 76 outputs,
17,438 of 18,237 next states proved and the rest on 64 random runs of
20,000 cycles, no difference), so the row had to go; it is removed. The
figures of the open checks, now in ``signoff/pending``:

.. code-block:: text

   check       run 9                                run 11
   routing     7,397 router violations              3,496 router violations, 218 shorts traced
   drc         14 rules (M6.S.1 478, M7.W.3 978)    13 rules (V7.M7.EN.1 7,798, V8.W.1 4,266, M5.W.3 1,130)
   lvs         130 shorts                           122 shorts
   slack       setup -31.6 ps (65 endpoints),       setup -14.0 ps (25 endpoints, 0.157 ns),
               hold -27.0 ps (77 at FF)             hold -1.9 ps (3 at FF)
   electrical  57 slews at SS (405.8 ps)            52 at SS (464.1 ps), 28 at TT, 22 at FF
   clocks      75 clock pins over 60 ps at TT       7 over (70.8 ps); port registers of clk off
               (123.5 ps)                           the mean by up to 65.6 ps at SS (56 of 141 over 44.4 ps)
   rtl         2,652 registers differ               passes

ir, power, gatesim (24 of 24 on the final netlist), equiv, bench (16 of
16), coverage, mutants, grid, placement, macros, crossings, structure, sdc,
constrained, exceptions, corners, parasitics, size, design, lock and goals
passed. The record (``runs/signoff.csv``) has setup -0.013954 ns, hold
-0.001919 ns, 58.96 mW, 666,858 um of wire and 15,225 um2 of cells.

The own checks on the final database all pass: four-state simulation after
reset on the RTL, the synthesized netlist and the final database; the lane
slice report (3,024 registers in band and bit order); SLVT 2.06% of 100,224
cells; idle power 1.250 mW, 3.8% of the workload's 32.670 mW (at most
15%). The views (abstract LEF, netlist, SDC, SPEF, SS and FF timing models,
one session each) were written.

What the new misses come from
-----------------------------

- V7.M7.EN.1 and M5.W.3 are this grid's own: with ``-ongrid {M6}`` the
  M6-M7 cut of a rail stack is moved onto an M6 track, while the M7-M8 via
  above it, whose M7 box is no larger than its cut, stays; the four-cut SRAM
  stacks (taken from five for M7.W.3) have M4-M5 vias and M5 patches 0.384
  um wide, 16 times M5's minimum width. V8.W.1 comes from rail stacks whose
  M8-M9 cut overlaps a cut of an M8 strap's array; run 9's grid had the same
  stacks, and its pending row did not name the rule.
- The port-register skew comes from ``repair_clock_nets -max_wire_length
  60`` after the tree: it buffered 29 long clock wires after the tree had
  balanced its latencies. The diagnostic
  ``port registers against the mean`` (own script, not kept: the flow's
  liberty, SDC and parasitics, registers reached from the ports through
  logic) read 55 of 112 over at SS on run 11's final database, where
  sign-off read 56 of 141, and the same on its first global route and its
  clock tree database, so it can judge a tree before routing.

.. image:: run11_gds.png

*Signal metals M2 to M7 and their vias of run 11's GDS
(``flow/gds_picture.py`` at 1,200 pixels, the layers of ``make
gds-picture``): the eight echo SRAMs in two rows of four at the centre and
the weight SRAM at the south-west, under their wiring.*

Trials on run 11's databases
----------------------------

Grid shapes. ``widen_stack_vias`` (``flow/grid.tcl``) applied to run 11's
final database, everything else unchanged, streamed, and sign-off's drc
check run on it alone (``--only drc``, the same 92 windows). The first
try widened only the M4-M5 via boxes and added M7 enclosure: V7.M7.EN.1 went
from 7,798 to 0, but M5.W.3 stayed at 1,130, since an M5 patch of the same
width lies over each via, and M5.AUX.3 rose from 2 to 2,238 (the wider box
and the patch made a bend). The second widened the patches too and left out
the 9,201 rail-stack M8-M9 cuts under strap arrays (of 46,601):

.. code-block:: text

   rule          run 11   first try   second try
   V7.M7.EN.1    7,798    0           0
   V8.W.1        4,266    4,266       0
   M5.W.3        1,130    1,130       0
   M5.AUX.3      2        2,238       2
   rules failed  13       12          10

The ten rules left (M4.S.2 84, M4.S.1 74, M4.AUX.3 20, V4.S 18, M5.S.2 8,
M3.W.1 7, V5.S 6, V6.S 3, M5.S.1 2, M5.AUX.3 2) lie where the router left
violations. Both tries were made by hand with the steps that ``make
grid-drc-trial`` now runs; the target, run afterwards on the same database
(``FLOW_DIR=build/flow``, 1,114 s for the check), gave the second try's ten
rules again. Built into the power grid stage on run 11's
floorplan, the grid checks connected on both nets and the stage takes 529 s
(205 s before). The drop with those M8-M9 cuts left out is not measured:
each such stack still reaches its M8 strap, which the strap's array joins
to M9.

Clock trees. The diagnostic ``port registers against the mean`` (above)
and a count of clock pins over 60 ps at TT (TT Liberty, placement
estimate; own scratch scripts, not kept) on clock tree databases built from
run 11's stitched database, each with the flow of b9f977d changed only as
named:

.. code-block:: text

   tree                                            setup    hold   port regs over 44.4 ps   clock pins over 60 ps
                                                   (ps)     (ps)   (SS, of 112)              at TT (placement)
   run 11: diameter 40, wires over 60 um buffered  -9.2     +7.9   55                        12
   A: diameter 40, clusters of 16, no buffering    -13.5    +8.6   0                         107 (127.7 ps)
   B: diameter 40, no buffering                    -18.1    +8.3   0                         113 (135.5 ps)
   C: as B, -distance_between_buffers 60           -27.2    +4.6   0                         123 (147.3 ps)
   D: as A, -distance_between_buffers 60           -24.5    +7.9   0                         117 (147.3 ps)

The port-register skew comes from the buffering after the tree: on
``u_ingress.beat_channel[3]``'s clock path it put two buffers on the
ingress tree's 98 um trunk and two on clk's 112 um trunk below the root,
after the tree had balanced its latencies. Without it, the longest clock
wires are nets of gated trees whose registers lie far apart (6 registers of
``u_adder_tree.product`` on one 174 um net, 30 of ``u_tx_delay`` on one
161 um net), which neither the cluster diameter nor the buffer distance
shortened. The flow keeps run 11's tree; a tree that keeps the wires short
before it balances is still to be found.

Global-route repair margins. From the slew and hold figures above, the
rounds now repair slew with a 30% margin and hold with 15 ps (setup
unchanged at 10 ps), not yet run.
