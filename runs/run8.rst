Run 8: dense supply straps and raised global-route adjustments
==============================================================

``make groute`` and then ``make route`` on the RTL of commit 4601a0c and the
flow of commit 72f62f4 in ``build/flow``: the grid of ``flow/grid.tcl`` (M8
and M9 straps of 0.6 um every 2.7 um for each net, one-cut stacks) and global
routing that holds back 0.6 of M2, 0.45 of M3 and 0.15 above
(``grid_trial.rst``, ``run7.rst``). Synthesis and the scan-flop swap were
those of run 7 (same inputs); everything from the floorplan on was run again.
Four threads up to the clock tree, 12 from global routing on.

Floorplan and placement
-----------------------

The same frozen outline at 48.0%. With straps every 2.7 um every ring
position has straps of both nets over its channels, so the SRAM ring is no
longer moved onto the strap pattern (run 7: by 18 sites), and the lane bands
moved by up to 1 um. Global placement took 18 minutes, placement 8:

.. code-block:: text

   worst slack max 0.3
   tns max 0.0
   worst slack min -7.5
   Design area 20352 um^2 49% utilization.
   flops 17444, chains of 1090 to 1091, lockup latches 1

The flow's own drop estimate on this placed database (``make ir-estimate``,
FF, default activity, every M9 strap fed, 123 mW) is 2.04% worst on VDD
(12.9 mV, average 0.5 mV) and 2.02% on VSS, against 6.74% and 6.22% for run
7's grid on its placement. It is an estimate, not the sign-off figure.

Clock tree
----------

The stage took 33 minutes (run 7: 48):

.. code-block:: text

   mean arrival clk slow: 498.6 ps      cfg_clk slow: 499.5 ps
   before repair: worst slack max -164.6, worst slack min -75.5
   setup repair   final | ... |   -9.525 | ... | u_thread_ctl.floor_branch/D
   [INFO RSZ-0032] Inserted 4946 hold buffers.
   worst slack max -10.4
   tns max -25.4
   worst slack min 7.1
   Design area 21669 um^2 52% utilization.

``cfg_clk`` is within 1 ps of ``clk``'s mean arrival. Setup misses by
10.4 ps on ``u_ingress.written[3]`` to ``u_thread_ctl.floor_branch`` and by
3.5 ps or less on nine more endpoints (TNS -25 ps, run 7: -52 ps). The weight
SRAM's clock gate still drives its clock pin at 394 ps against 320 ps; global
routing sizes it up.

Global routing
--------------

8.5 minutes, no overflow, 22.4% usage. By layer:

.. code-block:: text

   M2   42.30%     M3   34.28%     M4   28.90%
   M5   13.32%     M6   21.50%     M7    3.25%

On global-route parasitics setup reads -100.3 ps (TNS -71.1 ns) and hold
-43.5 ps, worse than run 7's -53.3 ps and -42.8 ns on its own placement. The
worst setup paths all start at ``u_thread_ctl.candidate_group[2]``, whose
fanout reaches ``slot_px``, ``slot_tx`` and ``issue_tx``; the worst hold path
is ``scan_in[9]`` into the first flop of its chain. 15 slew misses, the worst
418 ps against 320 ps on ``tx_q[20]`` of lanes 0 to 2. Both are left to the
timing ECO after detailed routing, which repairs on extracted parasitics.

Detailed routing
----------------

Started after global routing; see the table in ``runs.rst`` for how far it
got in this session.
