Run 19: a placement region for the transmit unit
================================================

Run 19 takes main's RTL (the RTL of commit 6701a31, unchanged since) through
synthesis, placement, the clock tree and global routing in
``build/run19`` (``make groute FLOW_DIR=build/run19``), with stages on four
threads and global routing on 12; its third try then went on to detailed
routing, the ECO and sign-off, which it passed. It tests the change that run 18 named
last (``runs/run18.rst``): keeping the transmit unit in one region. Each try
changes only ``flow/gplace.tcl`` and starts again from global placement.
Synthesis gave the same netlist as run 18 (the same ``synth.v``, byte for
byte).

Why a region
------------

In every attempt of run 18 the placer put the transmit unit in two parts,
about 150 um apart. Its registers on run 18's placement:

.. code-block:: text

   south-east (x > 150 um)   the first stages: corner sums (corner_*, a_above,
                             a_below, b_above, b_below, gap_*, hi_ax, lo_ax),
                             first_px_acc, first_pz_acc, bound_operand
   south-west (x < 110 um)   the squarers and the root (bound_square,
                             bound_low_square, held_square, root_square,
                             u_sqrt.*), result_floor, result_need, zone

The cut ran through the pipeline: ``bound_operand`` to ``bound_low_square``
and ``phase`` to ``a_above`` were run 18's worst setup paths after the
leaf-split tree's second global-route round (-37.2 and -34.7 ps), and its
hold misses (``zone[0]``, -46.1 and -33.5 ps) were between the parts.

The region is an ``odb`` region and group made before global placement,
like the lane bands; cells that later stages add inside it join it
(``flow/bands.tcl``).

Try 1: below the southern banks (commit not kept)
-------------------------------------------------

A region from 10 um east of the die's middle (clear of the clock, reset and
emission ports on the south edge) to 225.6 um, below the southern banks
(2.16 to 33.21 um), sized like a lane band (55% of the unit's area with 9%
of growth): density 0.50. Placement read -78.5 ps, TNS -34.07 ns, against
+0.4 ps for run 18's unfenced placement. The worst path, the thread unit's
set-up engine (``setup_step_z[7]`` to ``cross_px[57]``), crossed the region
twice: its cells lay at x = 138 to 140 um (west of the region) and 227 to
242 um (east of it). The thread unit's set-up logic had settled on both
sides of the transmit unit. The try was stopped after placement.

Try 2: the south-east corner (commit e5718d3)
---------------------------------------------

A region filling the south-east corner below the lowest east lane band
(197.64 to 259.96 um by 2.16 to 44.28 um, density 0.50), where run 18 had
put the unit's first stages.

.. code-block:: text

   stage                       try 2 (south-east region)           run 18, leaf-split tree (unfenced)
   placement                   +0.1 ps, hold -7.9 ps               +0.4 ps, hold -8.5 ps
   tree                        -12.1 ps, TNS -1.52 ns,             -3.5 ps, TNS -0.04 ns,
                               hold +7.0 ps                        hold +6.8 ps
   global route, first         -96.3 ps, TNS -61.2 ns,             -80.9 ps, TNS -19.5 ns,
                               hold -41.6 ps                       hold -12.8 ps
   global route, round 1       -112.9 ps, TNS -36.3 ns,            -36.8 ps, TNS -2.86 ns,
                               hold -41.0 ps                       hold -2.5 ps
   global route, round 2       -94.0 ps, TNS -16.1 ns,             -37.2 ps, TNS -5.59 ns,
                               hold -7.1 ps, no overflow           hold -46.1 ps, no overflow

The transmit unit left the worst lists: its registers lay within 204 to
253 um in x (10th to 90th percentile) against 10 to 234 um in run 18. The
thread unit took its place. ``runs/run19_se_groute.png`` is the try's
global-route database: with the south-east corner taken, the thread unit
(3,515 um2, the largest unit) spread into the south-west corner, west of
the weight SRAM and across it from the rest of the unit. Traced on the
global-route databases (SPEF of each round, SDC read after it):

- Round 1's worst paths launch from thread registers in the south-west. Their
  tree branch (``clknet_4_0__leaf_thread_clk_regs``) is driven from a buffer
  at x = 71.3 um on the weight SRAM's east edge and reaches sinks at 24.9
  to 51.3 um west of it; two leaf nets there
  (``clknet_leaf_133``/``134_thread_clk_regs``) straddle the SRAM and give
  19 register clock pins over 100 ps of slew at SS (172.2 ps at most). The
  launch clocks come up to 183 ps later than the capture clocks, and a
  ten-stage carry (``px_acc[196]`` to ``px_acc[223]``) reads -93.0 ps.
- After round 2, 373 endpoints lie below -20 ps, all in the thread unit but
  one (the point slot queue: ``slot_pz2``, ``slot_tx``, ``slot_px``,
  ``slot_need``, ``slot_floor``). The worst, the written limit into the
  floor branch (-94.0 ps at round 2's report, -86.8 ps on its SPEF), has
  60 ps of late launch clock and long wires behind x1 to x3 cells
  (up to 139 ps of slew).
- Round 2's repair reached -27.7 ps on its placement estimate; the global
  route that followed took it back to -94.0 ps.

The try was stopped after global routing. Both tries show the same thing:
the transmit unit is whole inside a region, but the thread unit must not
be pushed across a macro.

Try 3: the south-west corner (commit 3116f67)
---------------------------------------------

A region filling the south-west corner west of the weight SRAM and below
the lowest west lane band (2.16 to 51.35 um by 2.16 to 44.28 um), where
run 18 had put the squarers and the root. The corner is smaller than a
lane band's rule would give, so the unit fills 64% of it at global
placement. The south-east corner, next to the bottom middle with no macro
between, is left to the thread unit.

.. code-block:: text

   stage                       try 3 (south-west region)           try 2 (south-east)     run 18, leaf split
   placement                   +0.1 ps, hold -7.9 ps               +0.1 ps                +0.4 ps
   tree                        -5.4 ps, TNS -0.02 ns,              -12.1 ps               -3.5 ps
                               hold +9.9 ps
   global route, first         -87.9 ps, TNS -25.6 ns,             -96.3 ps               -80.9 ps
                               hold -2.8 ps
   global route, round 1       -57.6 ps, TNS -3.77 ns,             -112.9 ps              -36.8 ps
                               hold -1.4 ps
   global route, round 2       -32.8 ps, TNS -2.55 ns,             -94.0 ps               -37.2 ps
                               hold +8.6 ps, no overflow           (TNS -16.1 ns)         (TNS -5.59 ns,
                                                                                          hold -46.1 ps)

The thread unit stays east of the weight SRAM (x = 87 to 221 um, 10th to
90th percentile, at placement) and the transmit unit within 6 to 46 um.
After round 2 the worst setup is the best of any layout of main's RTL and
hold is met at FF. The worst paths are now inside the transmit unit: its
``between`` flag into the 16-bit bound operand and its inverted copy
(``bound_operand[15]``, -32.8 ps; ``bound_operand_n[8]``, -31.4 ps), a
select with a fanout of 32 in the denser region. ``runs/run19_groute.png``
is try 3's global-route database.

Try 3 routed: detailed route, ECO and sign-off
-----------------------------------------------

Try 3's global-route database went on with ``make signoff
FLOW_DIR=build/run19 SIGNOFF_ARGS=--record`` at commit a9f24d9 (flow
unchanged since 3116f67): detailed route, ECO, fill, final stage, GDS, the
hand-off views, sign-off and the own checks. The detailed router took
7,008 s (117 minutes on 12 threads, 44.4 GB) and ended with no violation
after seven iterations (34,384, 3,861, 2,197, 52, 4, 2, 2, 0), with 821 mm
of wire and 1,230,288 vias. The ECO stage took about 47 minutes, one
router pass of 30 minutes among them:

.. code-block:: text

   eco clock: before, 15 of 18700 register clock pins over 55 ps at TT on 2 nets, at most 115.1 ps
   eco: before, setup -17.8 ps, hold -28.9 ps, 0 slew and 0 capacitance misses (extracted)
   eco clock: clknet_leaf_18_ingress_clk split, 5 of 30 sinks onto eco_clock_0 at 102.2 56.2 um
   eco clock: clknet_leaf_41_thread_clk_regs split, 11 of 30 sinks onto eco_clock_1 at 129.3 114.9 um
   eco: repaired, setup 5.2 ps, hold 5.1 ps, 0 slew and 0 capacitance misses (changed nets without wire)
   eco: 43 cells added, 0 resized, 0 moved, 0 removed, 42 threshold swaps
   eco route: 1 wired nets written differently, 0 violations after the router's first iteration
   eco: after, setup 5.3 ps, hold 5.2 ps, 0 slew and 0 capacitance misses (extracted)
   eco: second round, before, setup 5.3 ps, hold 5.2 ps, 0 slew and 0 capacitance misses (extracted)
   eco: nothing to mend, database unchanged
   eco clock: after, 0 of 18700 register clock pins over 55 ps at TT on 0 nets, at most 48.8 ps
   eco: final round, no setup miss, eco.odb unchanged

Detailed routing took setup from -32.8 ps at global route to -17.8 ps on
extracted parasitics. The final stage's own report on the filled database
reads setup +5.3 ps and hold +5.2 ps; its worst setup paths are the
thread unit's zone compare into the floor and slot registers and the
transmit unit's ``between`` select (+5.9 ps).

The first sign-off of the run failed two items, neither of them in the
layout:

- rebuilt: the committed SS and FF Liberty models were release 1.0's. The
  hand-off LEF was equal (same outline and pins). The models written by
  the run's ``make handoff`` are committed under ``views/``.
- rtl: 1,717 of 18,838 registers' next states read as differing from the
  RTL, 201 of them proved different: ``cross_px``, ``cross_pz``,
  ``end_px``, ``end_pz``, ``rising``, ``setup_wait`` and ``setup_thread``
  of the thread unit's set-up engine. Yosys's fsm pass recodes
  ``setup_thread`` (a 3-bit index in the RTL) as an 8-bit one-hot state and
  keeps the register's name (synthesis log: "mapping auto encoding to
  `one-hot` for this FSM"), so the check paired the netlist's one-hot bits
  ``setup_thread[0]`` to ``[2]`` with the RTL's binary bits of the same
  names. Every register that the set-up engine writes reads
  ``setup_thread == t``, and the random runs that the other undecided
  points rest on diverged from there. ``signoff/grumium_bf.toml`` now lists
  the register under ``[[retimed]]`` with that reason; the equiv check,
  which compares the final netlist with the synthesized one under the same
  names, and the gate-level bench (gatesim, 24 of 24) passed on the same
  database.

The own idle-power check also failed in that run: OpenSTA's VCD reader has
no real values and took the identifier ``##`` of a bench variable after
``r-1`` as a time (``stoll``). ``tests/signoff_own/idle_power.sh`` now
takes real variables out of the dumps before they are read; the design has
none.

Sign-off of run 19
^^^^^^^^^^^^^^^^^^

``signoff run signoff/grumium_bf.toml -D flow=build/run19 -j 10 --record``
on the same final database with the models and the ``[[retimed]]`` entry of
commit ded435e (42 minutes):

.. code-block:: text

   SIGNOFF PASS grumium_bf: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   figure                       run 19 (try 3)
   setup, SS, func              +5.3 ps (76,988 timed endpoints), thread unit's zone compare into flight_floor
   hold, FF                     +5.2 ps (bank_wdata into the echo SRAM's wd_in)
   clock-pin slew, TT           47.3 ps at most (limit 60), 0 of 18,691 pins over
   clock latency, skew          536.5 ps latency, 105.5 ps clock skew, 25.7 ps port skew (clk, limit 44.4)
   static drop                  0.61% VDD (4.2 mV), 0.68% VSS (4.8 mV) (limit 3%)
   power                        62.1 mW on the workload at TT (SRAMs from their Liberty and power.macro_mw)
   cells                        110,213 placed, 16,729 um2 of cells, 56.0% of the core with the macros
   wire                         821 mm, 1,230,898 vias, 0 router violations, 0 shorts, 0 opens
   rtl                          18,680 of 19,508 registers proved; 828 of 59,115 compare points rest on
                                64 random runs of 20,000 cycles, with 0 differences
   throughput                   0.791 taps per lane-cycle at 6 lanes (goal at least 0.65)

Sign-off's drc ran on 92 of the die's 459 windows (its default draw) and
left 84,675 markers in 22 rules that stock blocks also break, which it does
not judge.

The own checks on the final database, each run with ``FLOW_DIR=build/run19``:
four-state simulation after reset on the RTL, the synthesized netlist and the
final database (8 control outputs known in all 637 cycles), lane slices
(3,024 registers in band and bit order), SLVT 2.08% of 110,213 cells, idle
power 3.2% of the workload's standard-cell power (1.130 of 35.870 mW, rerun
after the VCD fix of commit dc106c2), utilization 55.6% of the core (52.6%
at placement), and the view test on the hand-off views (VIEWS PASS). The
first sign-off of the run and its own checks came from ``make signoff``; the
passing sign-off and the reruns of the idle-power, utilization and view
checks were called on their own, so this is not one uninterrupted ``make
signoff`` from a clean checkout.

.. code-block:: text

   stage                         time
   detailed route                117 min (7,008 s, 44.4 GB, 12 threads)
   ECO, one router pass          about 47 min (router pass 30 min)
   fill, final, GDS              5 min
   hand-off views                5 min
   sign-off                      42 min (-j 10)

.. image:: run19_floorplan.png

*Run 19's final database (``make floorplan-picture``): the transmit unit in
its south-west region, the thread unit east of the weight SRAM.*

.. image:: run19_gds.png

*Signal metals M2 to M7 and their vias in run 19's GDS (``make
gds-picture``).*
