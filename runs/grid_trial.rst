Supply grid trial: strap pitch against drop and routing
=======================================================

Run 7's grid (flow of commit 2a57476) feeds the M1 and M2 rails only through
one-cut stacks where an M9 strap of the same net crosses them: 1.0 um straps
every 10.8 um for each net. The flow's own drop estimate (``make
ir-estimate``, OpenROAD grid analysis at FF with default activity, every M9
strap fed, no SRAM power) read a worst VDD drop of 6.7% on run 7's placed
database, against the specification's 3% limit. This is an estimate, not the
sign-off figure, which is taken at the typical corner on the bench workload.

Where the drop is
-----------------

The voltage files (``IR_OUT``) put the worst points on single rail rows with
many active cells, in the lane bands: VDD on the row at y = 110.97 um between
x = 33 and 42 um (lane 0, 42.5 mV), VSS on the row at y = 59.40 um near
x = 226 um (lane 5, 39.2 mV). Along the worst row the drop rises from about
19 mV at the stacks (x = 31.86 and 42.66 um) to 42 mV between them, and the
rows beside it read 17 to 32 mV. The stacks were found on every rail under
every strap, so nothing was left unconnected: the drop is the 0.018 um rails'
own resistance over 10.8 um between feeds, with the current of a dense row.
The feed mode does not matter here: feeding bumps (``IR_SOURCE=BUMPS``) was
stopped unread once the full feed gave the same 6.74% as the earlier estimate.

Trials
------

The grid of the placed database was torn up and drawn again with other strap
settings in a scratch session (same placement, same estimate):

=======================  =============  =============  ================
M8 and M9 straps         worst VDD      worst VSS      average VDD
=======================  =============  =============  ================
1.0 um every 10.8 um     6.74%          6.22%          2.6 mV
1.0 um every 5.4 um      4.34%          3.69%          1.2 mV
0.8 um every 3.6 um      2.64%          2.57%          n/a
0.6 um every 2.7 um      2.07%          2.14%          n/a
=======================  =============  =============  ================

The 10.8 um row repeats the flow's figure, so the scratch session matches
the flow. At 5.4 um the worst point moved to a clock gate
(``u_gate_tx.u_icg``) on a row next to an SRAM.

Routing cost was judged on the same 40 um window as run 6's trial (``make
route-window``, ``WINDOW`` 60 60 100 100, on run 6's globally routed
database, two iterations, three threads): with 0.6 um straps every 2.7 um and
one-cut stacks the window went from 816 violations after the first iteration
to 106 after the second, 2 of them against a supply net, against 813, 131 and
1 with 1.0 um straps every 10.8 um. The denser grid did not make routing
worse in the window; the whole block has not been routed with it.

Decision
--------

Run 8 uses 0.6 um straps every 2.7 um (``flow/grid.tcl``, commit 25f5560),
set in one file that the floorplan also reads, so that the SRAM ring's
channels stay under straps of both nets. On run 8's own placement the
estimate reads 2.04% on VDD and 2.02% on VSS. At full size the window's
verdict on routing did not hold: run 8's first routing iteration left 9,385
violations on M6 and 5,204 on M4 against run 7's 2,393 and 2,884
(``run8.rst``), where long wires meet the stacks' pads.
