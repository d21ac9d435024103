Run 7: one-cut grid stacks, to the first routing iteration
==========================================================

``make gds`` on the RTL of commit 4601a0c and the flow of commit 2a57476
(one-cut stacks from the rails to M9, frozen outline) in ``build/flow``,
restarted from the clock tree stage with the flow of commit 5d7357b (the
router stops after 30 iterations and carries violations on; stages before
routing unchanged). Four threads up to the clock tree, 12 from global routing
on. Detailed routing was stopped in its second iteration, since it could not
end before the session's landing; run 8 replaced it.

Placement and clock tree
------------------------

The frozen outline gave the same floorplan and placement as run 6 (48.0% at
the floorplan, WNS 0.0 ps with ideal clocks, 16 chains of 1,090 to 1,091
flops, one lockup latch), so the placement picture is run 6's
(``run6_groute.png``). The clock tree stage took 48 minutes and repeated run
6's figures exactly (``build/flow/cts.rpt``):

.. code-block:: text

   cts: cfg_clk arrives -10.7 ps ahead of clk at slow, 13 buffers
   before repair: worst slack max -254.9, worst slack min -93.1
   setup repair    final | ... |   -1.596 | ... | u_gate_sum.u_icg/ENA
   hold repair     final |       1 |    5399 | ... |  10.003 | ...
   mean arrival clk slow: 526.8 ps       cfg_clk slow: 544.7 ps
   worst slack max -6.9
   worst slack min 3.0
   Design area 21718 um^2 52% utilization.

Global routing
--------------

Global routing took 8 minutes with no overflow at 19.7% usage (run 6, with
nine-cut stacks: 22.2%). Its parasitics give setup -53.3 ps (run 6: -75.6),
TNS -42.8 ns (-63.6) and hold -27.0 ps (-42.8), and it lists 40 slew misses
up to 392 ps against 320 ps, nearly all on inputs of ``u_thread_ctl``
gates (two on placement buffers). The worst setup paths run from
``u_apod.slot_tag`` to ``u_thread_ctl.slot_floor``.
Usage by layer, with 0.25 held back on every layer:

.. code-block:: text

   M2   33.71%     M3   26.98%     M4   22.32%
   M5    8.87%     M6   20.07%     M7    1.69%

Detailed routing
----------------

Pin access took 10 minutes, the first iteration 64 minutes on 12 threads (up
to 35 GB), and left 33,277 violations (run 6: 52,934):

.. code-block:: text

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl       0      0      0      0    337      0    208      0     31      0     15      0
   EOL             0   1770      0    242      0    202      0     17      0     17      0      8
   Metal Spacing 195    728      0    607      0    565      0    185      0   1965      0     18
   Recheck        15   5246      0   3297      0    773      0    138      0     17      0      0
   Short           0   2726     80    562     28    386     42    100     18    280      4     11
   eolKeepOut      0  10149      0   1038      0    958      0    176      0    114      0      9

20,619 of them (62%) are on M2, 10,149 of those end-of-line keep-out. The
second iteration was at 20% after 20 minutes, still at 33,277, when the run
was stopped: at that pace the route would not have ended within the session.

What run 8 changes
------------------

* The drop: the flow's own estimate put the worst drop at 6.7% on this grid,
  on dense rail rows between stacks 10.8 um apart. M8 and M9 straps of
  0.6 um every 2.7 um read 2.1% on the same placement and routed as cleanly
  in a trial window (``grid_trial.rst``; ``flow/grid.tcl``, commit 25f5560).
* Routing: global routing now holds back 0.6 of M2 and 0.45 of M3, 0.15
  above (commit 72f62f4), so that long wires leave M2 for the nearly idle
  M5 and M7. Tried on this run's clock tree database (scratch folder, three
  threads), it moved demand from M2 and M3 to M4 and M5 with no overflow,
  and improved the global-route figures:

  .. code-block:: text

                      0.25 on every layer      M2 0.6, M3 0.45, 0.15 above
     M2 demand        309,640                  189,841 (42.3% of its capacity)
     M3 demand        356,532                  304,360
     M4 / M5 demand   221,063 / 93,414         310,988 / 145,905
     setup            -53.3 ps                 -49.9 ps
     TNS              -42.8 ns                 -30.9 ns
     hold             -27.0 ps                 -8.4 ps

  Whether detailed routing gets faster with it is not measured yet.

Not run in run 7: detailed routing to the end, the ECO, fill, final
reports, GDS, sign-off, own checks on a routed database and the views.
