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

Pin access took 10 minutes, the first iteration 73 minutes on 12 threads (up
to 37 GB), and left 37,644 violations, more than run 7's 33,277:

.. code-block:: text

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing  0      0      0      1      0      0      0      1      0      0      0      0
   CutSpcTbl       0      0      0      0    455      0    356      0     77      0     54      0
   EOL             0   1088      0    123      0    347      0     52      0     33      0     11
   Metal Spacing 195    493      0    310      0   1173      0    468      0   8186      0     70
   Recheck        10   4769      0   3323      0   1015      0    208      0    129      0      3
   Short           0   1232     28    456     27    769     48    229     23    672      4     25
   eolKeepOut      0   7953      0    544      0   1900      0    351      0    365      0     68

M2 fell from 20,619 to 15,535 (eolKeepOut 10,149 to 7,953), as the
global-route adjustments meant it to. M6 rose from 2,393 to 9,385, 8,186 of
them metal spacing (run 7: 1,965), and M4 from 2,884 to 5,204. Both are
horizontal layers that long wires now take more often, and both carry a
landing pad of every one-cut stack, which with straps every 2.7 um for each
net stand 1.35 um apart along every rail row. The 40 um window had shown no
such cost because its wires are short. The router wrote no per-iteration
report (``-drc_report_iter_step 1`` left no file after the first
iteration), so whether the M6 markers touch the supply net is not known.

The run was stopped after the first iteration, since the rest could not end
before the session's landing.

What this leaves for the next run
---------------------------------

The dense straps cut the estimated drop to 2.0% but cost M4 and M6 routing.
The stacks' M4 and M6 pads sit at the rail rows, which do not fall on those
layers' tracks, so each pad can block two tracks. Where the straps stand and
how often the rails are joined to them has to be judged on a full-size global
and detailed route, not on a window.
