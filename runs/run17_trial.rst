Run 17 trials: the repaired RTL to the tree and global route
============================================================

The repairs of release 1.0 (``OUT_SHIFT`` taken with the pulse, the ring
floor over the rest of each line, two assertions) change the netlist, so
the layout has to be made again. Before a full run, the flow was taken on
the repaired RTL to the clock tree and global routing in ``build/flow``
(stages on four threads, global routing on 12), from an empty build folder
on a new machine. Nothing was routed in detail or signed off.

Trial 1: the RTL as repaired
----------------------------

RTL of commit 205ff93, flow of commit dab9495 (the echo read-data walk of
the placement stage passes over a buffer that global placement put on a
register's own scan input, and stops where a buffer splits the fanout to
the lanes; both stopped the stage on this netlist). Synthesis gave 96,848
cells and 18,673 flops (release 1.0: 88,015 and 17,439): the thread unit
grew from 16,711 to 21,840 cells with the line set-up and the stored last
and crossing points, the transmit unit from 5,808 to 9,319 with the second
squarer and the bound.

.. code-block:: text

   stage                       trial 1                           run 16 (release 1.0's RTL)
   placement                   0.0 ps, hold -7.2 ps              +0.3 ps, hold -6.2 ps
   tree                        -45.5 ps, hold +4.8 ps,           -4.2 ps, hold +7.5 ps,
                               2,027 hold buffers                1,788 hold buffers
   global route, first         -87.0 ps, no overflow             -63.5 ps
   global route, round 1       -117.3 ps, hold -2.2 ps,          -29.1 ps
                               3,370 hold buffers
   global route, round 2       stopped                           -19.6 ps

The run was stopped after the first repair round, since it was losing
ground. Two paths in the thread unit set the figures:

.. code-block:: text

   u_thread_ctl.request_select[1] -> u_thread_ctl.pz_acc[223]/D     -45.5 ps tree, -117.3 ps round 1
   u_thread_ctl.round_limit_tight[1] -> u_ingress.ready_q/D          -42.4 ps tree, -87.0 ps first route

The first is the shared point step. The request select (a one-hot over
the eight threads) picks the requesting thread's accumulators, a 28-bit
adder adds its step, and the sum fans out to all eight threads'
accumulators. The repairs put 65 more bits behind the same select (the
last and crossing points), and the buffering of the select took 89 ps
before the and-or. The second is the floor compare: twelve majority gates
in a chain (35 ps each at SS) from the round limit to ingress readiness.
Both paths also launch about 70 ps later on the tree than they capture
(548 against 478 ps of insertion).

Fixes in commit 7d1cd26 (RTL only, the bench unchanged cycle for cycle at
6 and 8 lanes): each thread steps its own point and accumulators, so the
step no longer passes through the select, and the floor compare runs as
two six-bit ripple halves. The thread unit grows by its eight adders:
synthesis gives 99,147 cells.

Trial 2: the thread unit's paths shortened
------------------------------------------

RTL of commit 7d1cd26, flow unchanged.

.. code-block:: text

   stage                       trial 2                           trial 1
   synthesis                   99,147 cells                      96,848 cells
   placement                   +0.2 ps, hold -8.6 ps             0.0 ps, hold -7.2 ps
   tree                        -52.2 ps, TNS -0.47 ns,           -45.5 ps, TNS -1.22 ns,
                               hold +9.5 ps, 1,635 hold buffers  hold +4.8 ps, 2,027 hold buffers
   global route, first         -85.6 ps, TNS -25.7 ns,           -87.0 ps, TNS -17.9 ns,
                               hold -26.1 ps, no overflow        hold -33.3 ps, no overflow
   global route, round 1       -127.2 ps, TNS -2.56 ns,          -117.3 ps, TNS -10.6 ns,
                               hold -1.0 ps, 1,679 hold buffers  hold -2.2 ps, 3,370 hold buffers

The thread unit's paths left the top of the list. The tree's worst paths
are now the transmit unit's second squarer, from ``bound_operand`` to its
byte products (-52.2 to -28.7 ps), and one lane scan link
(``gen_lane[4].u_lane.base_q[15]`` to ``delay_q[8]/SI``, -23.2 ps):

.. code-block:: text

   u_tx_delay.bound_operand[6]/CLK     641.4 ps insertion (launch)
   u_tx_delay.bound_low_square[13]     486.7 ps insertion (capture), 49.0 ps reconvergence credit
   data path                           684.2 ps: three buffers for the operand's fanout (189 ps),
                                       then the 8 by 8 product

At the first global route (on six threads) the same squarer path reads
-85.6 ps, followed by the bank arbiter's queue heads into ingress
(``u_bank_arb.head_high_q[3][0]`` to ``u_ingress.queue_data[80]``, -75.0
ps), a path that the repairs did not touch.

The first repair round cut the total to -2.56 ns but left one path worse:
the floor compare from ``u_thread_ctl.round_limit_tight[7]`` to
``u_ingress.ready_q`` (-127.2 ps), then the sweep and emission counters
of the thread unit (-66.3 and -48.3 ps). Trial 2 was stopped there, at the
session's end, before round 2.

The product's logic is the first squarer's, which meets timing; the launch
register sits 155 ps later on the tree than the product registers. The
next run has to look at where the tree hangs the second squarer's operand
register (the transmit unit's gated branch) before any change to the
logic.

At the floorplan the netlist of trial 2 fills 51.6% of the frozen core
(15,093 um2 of cells and 6,320 of macros in 41,485 um2), against the 48%
target (47% to 49%). The floorplan target check fails the item, and it is
listed as a miss in ``flow/target_misses.txt``. The outline is frozen and
the die area is a locked goal, so about 1,100 um2 of logic has to go
before the target can be met. Release 1.0's netlist filled 48.1%.

Not run: detailed routing, the ECO, extraction, sign-off and the own
checks on any layout of the repaired RTL.
