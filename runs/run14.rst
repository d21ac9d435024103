Run 14: root gates at x5, the ECO with buffers, to sign-off
===========================================================

``make signoff FLOW_DIR=build/run14 SIGNOFF_ARGS=--record`` from synthesis on
the RTL of commit 4601a0c (frozen), ``ROUTE_THREADS`` 12, ``GROUTE_ROUNDS``
2, the detailed router running to its own end. The stages to the clock tree
ran on the flow of commit 8dc02db; global routing was started again on the
flow of commit 45e0e2e (global-route hold margin 20 ps, the ECO with
buffers as the default), whose stage files were unchanged from there to the
GDS. Against run 12 the flow changed in:

- the clock tree stage of commit 8ea35d2 (root gates held in their group
  through ``clock_tree_synthesis``, long leaf nets buffered, late port
  registers moved up the tree onto leaf buffers of their own, the weight
  SRAM gate at x4 beside its pin; ``cts_run12_trials.rst``), with the 13
  root gates sized to ICGx5 before the tree is built (commit 8dc02db);
- synthesis that repeats byte for byte (commit fc7e83f);
- the global-route hold margin, 20 ps (15 in run 12);
- the timing ECO with buffers (``ECO_ROUTE=1``): slew and hold by buffers,
  setup by threshold swaps, and the changed nets routed in a router session
  without the clock nets' non-default rules (``eco_ndr_trial.rst``).

Root gates at x5
----------------

On the tree database of commit 8ea35d2 (run 12's placement), each root gate
(ICGx1, held in the group at 127.55 56.16 um) drove one unbuffered wire to
the root of its own tree, which the tree builder puts at the middle of the
gate's sinks. The same database with the 13 gates swapped for ICGx5 in a
scratch session, on the placement estimate at SS:

.. code-block:: text

   gate                      reach     slew at ICGx1   slew at ICGx5
   gen_lane[1]               136.9 um  414.8 ps        131.3 ps
   gen_lane[4]               124.7 um  378.8 ps        115.9 ps
   u_gate_apod               114.7 um  330.5 ps        100.2 ps
   u_gate_ingress            103.1 um  297.6 ps         87.8 ps
   gen_lane[5]                99.5 um  305.8 ps         88.0 ps
   gen_lane[2]                97.8 um  301.7 ps         87.9 ps
   u_gate_arb                 91.9 um  266.4 ps         77.0 ps
   u_gate_sum                 90.3 um  279.3 ps         78.9 ps
   u_gate_thread              73.4 um  244.7 ps         65.6 ps
   u_gate_tx                  61.5 um  200.5 ps         54.4 ps
   gen_lane[0], [3], egress    3 to 5 um  28 to 33 ps   14 to 15 ps

Synthesis to global routing
---------------------------

.. code-block:: text

   stage        time      result
   synthesis    77 s      88,015 cells
   power grid   366 s
   gplace       520 s     13 root gates and gate_open_reg at 127.55 56.16 um
   placement    223 s     WNS +0.3 ps at SS (ideal clocks), hold -6.2 ps at FF,
                          512 read-data drivers sized to x4, 20,440 um2 (49%)
   stitching    21 s      16 chains of 1,089 to 1,090 flops, one lockup latch
   clock tree   1,288 s   215 port registers, none over 44.4 ps from the clk mean
                          at SS or FF; before repair -167.5 ps setup, -75.8 ps hold;
                          after: setup -4.2 ps (TNS -0.02 ns), hold +7.5 ps at FF,
                          1,788 hold buffers, 21,477 um2 (52%);
                          mean clk arrival 496.9 ps at SS (run 12: 558.9)
   global route 208 s     first route, then two repair rounds (669 s and 466 s)

On the global router's parasitics (SS setup, FF hold, ``scan_en`` at 0):

.. code-block:: text

   step                      setup     TNS        hold     area
   first global route        -63.5     -27.78 ns  -12.3    21,477 um2
   after round 1             -23.4      -1.35 ns   +6.4    21,675 um2
   after round 2             -28.7      -1.61 ns   +5.5    21,727 um2 (52%)

   run 12, after round 2     -24.5      -0.57 ns   -3.9    21,578 um2

Round 1 added 1,900 hold buffers (2,027 endpoints under the 20 ps margin),
round 2 608. The last global route has no overflow at 23.8% usage (M2
47.1%, M3 37.7%, M4 31.4%), 898 mm of wire. Root-gate enables from
``gate_open_reg``: +173.4 ps at the worst gate (``u_gate_sum``) after round
1 (run 12: +35.8 ps).

Round 2 met its own margins on its estimate (setup +10.1 ps, hold +20.0 ps)
and read -28.7 ps and +5.5 ps once globally routed again: the repair times
the nets that it changes on the placement estimate, under the router's
parasitics for the rest, and that estimate is short of the route by up to
39 ps of setup on these paths. A first try of round 1 with a hold margin of
30 ps found 15,290 endpoints under it and was stopped: the first global
route read 19 endpoints below 0, 740 below 15 ps, 1,993 below 20 ps and
7,983 below 25 ps at FF (``scan_en`` free).

The worst setup paths after round 2 run from ``u_bank_arb.head_high_q`` to
``u_ingress.queue_data`` and ``wr_data``: a BUFx6f (``place8698``) drives 44
loads and 58.5 fF, 63 ps of wire to the last; and the launch clock arrives
569.2 ps after the edge against 486.7 ps at the capture register, with 8.1
ps given back for the common path. With 5% derates on clock cells and nets
and about 500 ps of insertion, a path between two gated trees, whose clock
paths part near the root, loses about 50 ps to the derates alone.

Detailed routing
----------------

The router ran to its own end: six iterations, 95 minutes on 12 threads,
40.3 GB at most in the router (41.2 GB for the process).

.. code-block:: text

   iteration  violations after   time
   0          28,815             26.4 min
   1          2,904              35.4 min
   2          1,614              17.2 min
   3          51                 8.9 min
   4          1                  3.1 min
   5          0                  0.4 min

   run 12     27,631, 3,070, 1,644, 25, 0 (five iterations, 87 min)

Timing ECO with buffers
-----------------------

``make eco`` (``ECO_ROUTE=1``), the stage's own lines:

.. code-block:: text

   eco: before, setup -37.6 ps, hold -11.5 ps, 0 slew and 0 capacitance misses (extracted)
   eco: repaired, setup -5.8 ps, hold 5.0 ps, 0 slew and 0 capacitance misses (changed nets without wire)
   eco: 15 cells added, 0 resized, 0 moved, 0 removed, 143 threshold swaps
   eco: 30 nets changed (15 lost their wires here), 440 wires copied back from route.odb; 30 nets to route
   eco route: 884 nets routed without their non-default rule
   eco route: detailed_route 1212 s
   eco route: 0 wired nets written differently, 0 violations after the router's first iteration
   eco route: 0 nets without wire, 0 of 30 nets written by the router open
   eco: after, setup -16.3 ps, hold 5.1 ps, 0 slew and 0 capacitance misses (extracted)

The repair session took 343 s (4.8 GB): 8 buffers for slew on its 20%
margin, 143 threshold swaps for setup (214 endpoints, 4 left on its
estimate) and 7 hold buffers for 6 endpoints. The router pass went 201, 7,
0 in three iterations, 20 minutes on 12 threads. (Its report line says
"after the router's first iteration" but prints the last count; the text
is left as it is until the stage runs again, since the stage is redone
when its script changes.) Extraction after routing cost 8.9 ps of setup
and 17.0 ps of hold against the last global route (run 12: 8.5 and 8.0).

Fill placed 652,614 filler cells.

Netlist names
-------------

Sign-off's first pass on this run stopped in power and ir: its netlist
reader (yosys) refused ``final.v`` at line 280,886, ``Cannot add cell
\port_leaf_0 because a signal with the same name was already created``.
The tree stage (commit 8ea35d2) names each port-register leaf buffer and
its net alike (``port_leaf_N``). The final stage now renames any net that
shares its name with a cell (``_net`` appended; 6 nets here), and the
sign-off pass was stopped and run again on the new final stage's files.
After the renaming the final stage's own hold read +1.6 ps
(``emit_start`` into ``u_clock_ctl.emit_count[0]``, a register on a port
leaf) where it had read +5.1 ps before. The likely cause is that the six
leaf nets were not annotated from the SPEF while their names clashed; this
was not checked. The tree stage itself keeps the clashing names in this
run.

Sign-off
--------

``signoff run signoff/grumium_bf.toml -D flow=build/run14 -j 8 --record``
on the final stage's files of commit accf561 (the first pass, on the files
before the renaming, was stopped once power and ir had failed on the
netlist); 36 minutes, with the own checks and the views beside it:

.. code-block:: text

   SIGNOFF FAIL grumium_bf (not signed off): 22 passed; failed: drc, clocks, electrical; open: routing, lvs, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  electrical   fail pending/*: nothing fails under the pending row grumium_bf:electrical: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row grumium_bf:drc: remove the row
                      note: the deck ran on 92 of the die's 459 windows; --seed draws others
                      note: 79853 markers lie in 22 rules that stock blocks break too, and are not judged
   FAIL  clocks       fail pending/*: nothing fails under the pending row grumium_bf:clocks: remove the row
   OPEN  routing      fail shorts: 1 shorts: VDD to VSS on M8 at 4.185 2.970 um
   OPEN  lvs          fail shorts: 1 shorts: VDD to VSS
   OPEN  slack        fail setup/func/SS: -0.016279 ns (at least 0), u_tx_delay.phase[4]/QN to
                      u_thread_ctl.pz_acc[12]/D; 8 of 35902 endpoints miss, by 0.07183 ns in all
   PASS  ir           note: static, with ideal supplies: VDD over its 95 pin shapes on M9; VSS over its 96

drc, clocks and electrical failed only on their pending rows: nothing
under them fails any more, so the rows are removed. Figures from the
record (``runs/signoff.csv``) and the report: setup -16.3 ps, hold +5.3 ps,
59.34 mW, 713,068 um of wire, 15,221 um2 of cells (52.4% with the SRAMs),
drop 0.85% (the 9,201 M8-M9 stack cuts under the strap arrays left out;
run 11 0.62%, limit 3%), clock-pin slew at TT 54.9 ps at most (limit 60),
clock latency 507 ps.

The short lies where a VDD rail stack (M7 at 4.169-4.201 um, M8 pad
4.091-4.279 x 2.950-2.990 um) stands inside a VSS M8 strap (2.535-51.735 x
2.535-3.135 um, cut short by the weight SRAM's halo) at the core's
south-west corner. The core grid builds its rail stacks up to M9 without
the mesh grid's M8 straps. A grid step that takes out every stack shape
overlapping a strap of the other supply on its layer, with the vias that
touch it, was run on run 14's scan netlist and had not finished its search
after 10 minutes (Tcl over 297,172 VDD shapes, 178,452 of them vias), so it
is not in the flow. Why the same crossing shorts only at this corner, and
not wherever a rail stack meets the other supply's M8 strap, was not found.

The own checks all passed: four-state simulation after reset (RTL,
synthesized netlist, final database), lane slices (3,024 registers in
band and bit order), SLVT 1.70% of 99,500 cells, idle power 3.3% of the
workload's (1.080 of 33.070 mW). The views were written for SS and FF, each
in a session of its own.

.. image:: run14_place.png

*Placement of run 14 (``make picture``): lane bands blue, slice registers
red, SRAMs dark.*

.. image:: run14_gds.png

*Signal metals M2 to M7 and their vias in run 14's GDS (``make
gds-picture``, 1,200 px wide).*
