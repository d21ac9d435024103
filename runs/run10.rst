Run 10: new synthesis and global-route repair, through global routing
======================================================================

``make groute FLOW_DIR=build/flow10`` on the RTL of commit 4601a0c (frozen),
from synthesis on: the flow of commit 3a36363 up to the clock tree, with
synthesis mapping the RTL's unpacked arrays word by word, and the global
routing stage of commit a9ca6b4 (``ROUTE_THREADS=4``, ``GROUTE_ROUNDS`` 2),
which repairs on its own estimate and routes globally again. The grid is
run 9's (the grid changes of this session came after the floorplan and
power grid stages had run). The run was not routed in detail in the
session: one routing attempt takes over three hours here, and the session
had to land first.

Synthesis to the clock tree
---------------------------

.. code-block:: text

   synthesis   88,015 cells, 17,439 flops, 361 clock gates        153 s
   scan swap   17,439 flops to SDFHx1, 361 gates on scan_en        37 s
   floorplan   48.1% (13,621 um2 of cells, 6,320 of macros in 41,485 of core)
   placement   WNS +0.4 ps, TNS 0 at SS (ideal clocks); hold -7.6 ps
   stitching   16 chains of 1,089 to 1,090 flops, one lockup latch
   clock tree  setup -22.5 ps (TNS -0.41 ns), hold +7.8 ps at FF,
               4,814 hold buffers, 21,693 um2 (52%), one slew miss
               (u_apod.u_gate.u_icg/GCLK 383.6 ps, the weight SRAM's
               clock gate, which global routing sizes up)

Synthesis now has the RTL's register names on every array word
(``lane_tx_q[1]`` to ``lane_tx_q[6]``, 21 bits each, where run 9 had
``lane_tx_q[0]`` to ``[3]`` of up to 42 bits); cell counts moved by a few
tenths of a percent in the lanes, from ABC's mapping of a different start.
The floorplan and scan target check and the lane slice report pass on this
placement, as in CI (``CHECK_DB=build/flow10/gplace.odb``).

Global routing
--------------

At each step, in session on global-route parasitics (SS setup, FF hold):

.. code-block:: text

   step                      setup     TNS        hold     usage   overflow
   first global route        -76.5     -20.74 ns  -26.1    22.1%   0
   after round 1             -45.4      -2.27 ns  -20.0    22.2%   0
   after round 2             -36.8      -4.33 ns   -4.5     22.3%   0

   run 9, first global route -100.3    -71.13 ns  -43.5    22.4%   0

The first global route already reads better than run 9's on the same
flow: the new synthesis, placement and tree came out with -22.5 ps after the
tree where run 8's read -10.4 ps, but -76.5 ps at global route where run 8's
read -100.3 ps. Round 1 (30 minutes on 4 threads) resized 757 cells, cloned
18, added 200 buffers and 733 hold buffers; its own estimate reached -14.1
ps with 21 endpoints failing, and the next global route read -45.4 ps. Hold
misses left after round 1 are input paths from ``s_echo_tvalid`` and
``s_echo_tdata`` into the ingress unit's beat registers and neighbours in
the top's pipeline (``lane_first_q[4]`` to ``[5]``), up to -20.0 ps.

Round 2 (28 minutes) started from round 1's estimate read back at -33.6 ps
(12 ps better than the same estimate in session), resized 498 cells, cloned
10, added 83 buffers and 636 hold buffers, and believed -14.5 ps with 235
endpoints failing; the next global route read -36.8 ps (TNS -4.33 ns) and
hold -4.5 ps, with no slew or capacitance miss and 21,838 um2 of cells
(53%). The worst setup paths run from ``u_thread_ctl.candidate_zone[3]``
to the weight unit's ``fetch_tag`` registers; the two hold misses are scan
links into ``u_adder_tree.product`` (-4.5 and -0.8 ps). The second round
took the worst path 8.6 ps further but total negative slack rose from -2.27
to -4.33 ns, so a third round is not obviously worth its half hour; the
rounds' optimism (the repair's own estimate against the next global route:
+0.9 against -69.6 ps with the SPEF alone on run 9's tree, -14.1 against
-45.4 and -14.5 against -36.8 ps here) is the thing to reduce.

For comparison, run 9 reached detailed routing with -100.3 ps and -43.5 ps
at global route and came out of it at -98.7 ps setup, -37.7 ps hold and 57
slew misses on extracted parasitics.

.. image:: run10_groute.png

*Run 10's globally routed database (``flow/picture_dump.tcl`` and
``flow/picture.py``): the lane bands west and east in blue, their slice
registers in red, the echo SRAMs at the centre and the weight SRAM at the
south-west.*

Not done in the session: detailed routing and everything after it. The
next run also takes this session's grid (stacks on M6 tracks with one-wire
pads, four-cut SRAM stacks), so it starts again at the power grid.
