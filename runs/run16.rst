Run 16: the ECO on signed-off terms, clock leaf nets split
==========================================================

``make gds FLOW_DIR=build/run16`` from synthesis on the RTL of commit
4601a0c (frozen), ``ROUTE_THREADS`` 12, ``GROUTE_ROUNDS`` 2, the detailed
router running to its own end. The machine had been replaced, so the run
started from an empty build folder. The stages to the detailed route ran
on the flow of commit 3c6ec20, which is run 15's and is unchanged for them
to commit e4380c3. Synthesis, placement
(+0.3 ps, hold -6.2 ps), the tree (setup -4.2 ps, hold +7.5 ps, 1,788 hold
buffers), global routing (-63.5, -29.1, -19.6 ps) and the detailed router
(28,011, 2,846, 1,646, 37, 1, 1, 0 violations, 133 minutes, 42.1 GB) read
exactly as run 15's. The ECO, fill, final and GDS stages ran on the flow of
commit e4380c3.

Run 15 left three checks failing after its ECO: slack (setup -12.5 ps,
``emit_start`` to ``u_clock_ctl.gate_open_reg``), electrical (15 slew
pins in ``u_thread_ctl``) and clocks (14 clock pins over 60 ps at TT).
Each was traced on run 16's databases, which repeat run 15's.

Port budgets read ahead of the parasitics
-----------------------------------------

The SDC counts every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``), chosen when the SDC is read, on whatever
parasitics are loaded then. Sign-off reads the SDC after extraction. The
flow's sessions read it first, so they chose the register on wireless
clock nets and kept it once the SPEF was read. On run 16's tree database
(placement estimate):

.. code-block:: text

   order              reference register                                offset from the mean, SS / FF
   SDC, then wires    gen_lane[3].u_lane.slice_window_q[0][0]           -2.0 / +4.3 ps
   wires, then SDC    u_thread_ctl.candidate_zone[2]                    -0.0 / +0.1 ps

The ECO, its router pass and the final stage now read the SPEF, then the
SDC, then the SPEF again (the SDC's port loads are timed wrongly until
then). On the routed database the ECO read hold at +1.2 ps, where run 15's
ECO had read -13.9 ps on the same wires. Setup read -14.8 ps either way.
The tree and global-route stages still read the SDC first. They were not
changed in this run, because that would have redone them.

Slew in ``u_thread_ctl``
------------------------

Run 15's routed database met every slew and capacitance limit once
extracted, but its ECO ran ``repair_design`` with a 20% slew margin. It
added 12 cells, timed without wire, and its router pass left 15 slew
misses on loads in ``u_thread_ctl`` (up to 350 ps at FF against 320 ps).
The pins that sign-off named (``_109397_/B``, ``_109392_/B``) share a net
driven by a BUFx10 (``place10192``) with 30 loads. On extracted parasitics
no margin is needed for the wire, so the ECO now repairs slew and
capacitance at their limits.

Clock-pin slew
--------------

Run 15's 14 clock pins over 60 ps at TT lie on two leaf nets, each with a
group of seven registers about 30 um beyond the rest of its sinks:

.. code-block:: text

   net                               sinks   TT slew, global route   TT slew, routed
   clknet_3_3_0__448_                8       91.3 ps                 86.0 ps
   clknet_leaf_110_thread_clk_regs   25      65.1 ps                 71.8 ps

The tree stage buffers a leaf net whose farthest sink lies over 40 um from
its driver. These reach 45.0 and 34.5 um, but the global router takes leaf
nets on M2 to M7 like signals, and these run 59 and 48 um of their route
on M3. A new ECO step (``flow/eco_clock.tcl``) reads the routed database
at TT and lists the leaf nets whose register clock pins exceed 55 ps. The
repair session parts each net's sinks in two groups by position and moves
the far group onto a copy of the leaf buffer at its centre, fed from the
buffer's own input net. On the global-route database this left setup
unchanged and gave two scan links a hold miss (-19.2 ps on the placement
estimate), which hold repair mends.

ECO
---

.. code-block:: text

   eco clock: before, 14 of 17449 register clock pins over 55 ps at TT on 2 nets, at most 86.0 ps
   eco: before, setup -14.8 ps, hold 1.2 ps, 0 slew and 0 capacitance misses (extracted)
   eco clock: clknet_3_3_0__448_ split, 7 of 8 sinks onto eco_clock_0 at 128.5 61.0 um
   eco clock: clknet_leaf_110_thread_clk_regs split, 7 of 25 sinks onto eco_clock_1 at 76.5 27.4 um
   eco: repaired, setup 5.0 ps, hold 5.6 ps, 0 slew and 0 capacitance misses (changed nets without wire)
   eco: 7 cells added, 0 resized, 0 moved, 0 removed, 39 threshold swaps
   eco route: 0 wired nets written differently, 0 violations after the router's first iteration
   eco: after, setup -11.7 ps, hold -13.4 ps, 0 slew and 0 capacitance misses (extracted)
   eco: second round, before, setup -11.7 ps, hold -13.4 ps, 0 slew and 0 capacitance misses (extracted)
   eco: repaired, setup 5.0 ps, hold 5.1 ps, 0 slew and 0 capacitance misses (changed nets without wire)
   eco: 54 cells added, 0 resized, 0 moved, 0 removed, 27 threshold swaps
   eco route: 2 wired nets written differently, 0 violations after the router's first iteration
   eco: after, setup 4.5 ps, hold 4.5 ps, 0 slew and 0 capacitance misses (extracted)
   eco clock: after, 0 of 17449 register clock pins over 55 ps at TT on 0 nets, at most 48.4 ps
   eco: final round, no setup miss, eco.odb unchanged

The first router pass (13 nets, 21 minutes on 12 threads, 41 GB) routed the
two clock splits cleanly, but the split moved the seven far sinks of
``clknet_leaf_110_thread_clk_regs`` 22 ps earlier at SS and its remaining
sinks 14 ps later, since the buffer's input net took a longer route to the
copy. Hold read -13.4 ps at ``u_thread_ctl.pending_base[10]`` (launch
272.2 ps, capture 349.8 ps at FF), a register that the repair session had
timed with the leaf net unwired. The first try of this run had no second
round, so the stage gained one (``ECO_PASS=second``): the same repair on
the router pass's extraction and wires, then a second router pass. It
added 54 hold buffers and routed 108 nets in 21 minutes. The stage took
87 minutes in all.

.. code-block:: text

   step                                     setup     hold     clock pins over 55 ps (TT)
   routed (route.odb, extracted)            -14.8     +1.2     14, at most 86.0 ps
   after the first router pass              -11.7     -13.4    0, at most 48.4 ps
   after the second router pass             +4.5      +4.5     0, at most 48.4 ps
   run 15 after its final swap round        +5.0      +5.1     not measured (14 at sign-off)

The final stage's own report on the filled database reads setup +4.5 ps
and hold +4.5 ps.

Sign-off
--------

``make signoff FLOW_DIR=build/run16 SIGNOFF_ARGS=--record`` on commit
685467d, whose only changes from e4380c3 are the committed views and their
``[[rebuilt]]`` entries (43 minutes with the views written first and the own
checks beside it):

.. code-block:: text

   SIGNOFF PASS grumium_bf: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   check        run 15                                         run 16
   slack        setup -12.5 ps (emit_start to gate_open_reg)   setup +4.5 ps, hold +4.5 ps
   electrical   15 slew pins over in u_thread_ctl              pass
   clocks       14 clock pins over 60 ps at TT (86.3 ps)       pass, 47.8 ps at most
   ir           0.85% (run 14)                                 0.80% (5.6 mV)
   rebuilt      not configured                                 3 of 3 (LEF, SS and FF Liberty)

Sign-off's drc ran on 92 of the die's 459 windows (its default draw) and
left 84,273 markers in 22 rules that stock blocks also break, which it does
not judge. Its rtl check rests 797 of 55,326 compare points on 20,000
random cycles. The own checks passed: four-state simulation after reset on
the RTL, the synthesized netlist and the final database, lane slices
(3,024 registers), SLVT 1.67% of 99,563 cells, idle power 3.3% of the
workload's (1.080 of 33.070 mW), utilization 51.9% of the core, and the view
test on the hand-off views.

Lane slices on the final database (``flow/slice_report.tcl``, run by the
own checks):

.. code-block:: text

   lane   band      registers   inside   buses  ordered  violations
   0      lane0           504      504      24       24           0
   1      lane1           504      504      24       24           0
   2      lane2           504      504      24       24           0
   3      lane3           504      504      24       24           0
   4      lane4           504      504      24       24           0
   5      lane5           504      504      24       24           0

   PASS  slices: 3024 registers in 6 lanes, each inside its band and ordered by bit

The run was driven by several ``make`` calls (to the route, twice to the
GDS while the ECO was finished, then sign-off) from one empty build folder,
with every stage's inputs committed at the commit named for it. It is not
one uninterrupted ``make signoff`` from a clean checkout.

.. image:: run16_place.png

*Placement of run 16 (``make picture``).*

.. image:: run16_gds.png

*Signal metals M2 to M7 and their vias in run 16's GDS (``make
gds-picture``).*
