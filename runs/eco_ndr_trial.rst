ECO router pass on run 12: the clock nets' non-default rules
=============================================================

Run 12's ECO with buffers (``ECO_ROUTE=1``, flow of commit 64c800f) was
stopped after two router iterations with 2,875 markers, almost all M1 and
M2 spacing between pin shapes and the supply rails, away from the cells
that the ECO changed (``run12.rst``). This record finds the cause, tries
the fix on a copy of run 12's repaired database (``eco_repaired.odb``,
folder of its own, ``ROUTE_THREADS`` 8) and reads the timing of the routed
result. The changes went into commit 52bda18.

The markers are on wires the clean route left
---------------------------------------------

The first iteration's marker report (``eco_drc.rpt-1.rpt`` of run 12) names
916 nets besides VDD and VSS. Sorted by net name, 1,667 marker sources are
``clknet_*`` nets, 289 ``delaynet_*`` and most of the rest other nets of the
clock trees, that is nets with the tree builder's non-default rules
(``CTS_NDR_*``, 375 rules, double spacing). Of the 2,921 markers of that
report, 2,855 are Metal Spacing, with boxes of 0.036 x 0.018 um on M1 and
M2 at the pins.

A scratch session loaded ``route.odb`` and ``eco_repaired.odb`` side by
side and compared each named net's wire path by path (layer, box and
path rule by name): 907 nets had the same wire shape for shape and the
same rule in both, and the other 8 had no wire in the ECO database (nets
that the ECO changed, to be routed). The markers therefore lie on wires
that the routing stage had left with no violation: a router session
started on the routed database checks the existing pin vias of nets with
a non-default rule against the rails with that rule's spacing, where the
session that routed them did not.

The fix and the pass
--------------------

The router session takes the rules off every net before it routes
(``setNonDefaultRule NULL`` on 883 nets); the wires keep the spacing they
were routed with and nets routed in the session get the default rule. On
the same repaired database (305 nets to route):

.. code-block:: text

   iteration   markers before the fix   markers with the fix   time with the fix
   0           3,672                    799                    16.5 min (8 threads)
   1           2,875 (stopped)          28
   2                                    2
   3                                    0
   detailed_route in all                                        1,871 s, 40.7 GB peak

   eco route: 2 wired nets written differently, 0 violations after the router's last iteration
   eco route: 0 nets without wire, 0 of 307 nets written by the router open

The 799 markers of the first iteration all lie on nets that the ECO changed
(the most on ``u_thread_ctl._120420_``, 104, and ``net8560``, 51): Short 373,
M2 and M3 end-of-line keep-out 175, recheck 90, cut spacing 61.

Timing after the pass: the full setup repair is wrong here
----------------------------------------------------------

Extracted again (``extract_parasitics``, the stage's own step) and timed in
a scratch session (SS setup, FF hold, ``func``):

.. code-block:: text

   state                                     setup      hold
   route.odb, extracted (run 12)             -33.0 ps   -11.9 ps
   repair session's own estimate             -14.3 ps   +5.1 ps
   after the router pass, extracted          -106.0 ps  +5.1 ps   (TNS -10.36 ns)

The worst endpoints are ``u_thread_ctl.slot_tx[264]`` and its neighbours:
on their path a buffer that setup repair cloned (``clone18452``, BUFx4)
takes 151.3 ps from its driver's pin, since it lies some way from its
driver (an AND2x6 with 38 fF of load). The repair session times every net
that it changes without wire (its nets lose their extracted parasitics,
and the placement estimate cannot run there, see ``eco_trial.rst``), so a
move that makes a new wire looks better there than it is. The stage now
repairs setup by threshold swaps alone, whose nets keep their wires and
parasitics, and keeps buffers for slew, capacitance and hold, where a net
timed without wire errs on the safe side for hold. The hold figure above
(+5.1 ps) is from the repair that this record rejects for setup; the
stage as committed was not run on run 12.

What was not checked
--------------------

- The stage as committed (swaps for setup, buffers for hold and slew) on
  run 12: it runs first in run 14.
- Whether the missing rules on the 883 clock nets matter to sign-off: the
  rules are the flow's choice for the tree's wires, not a limit of the
  specification, and sign-off's drc reads the layout, not the rules.
- The Makefile's retry loop (``DRT-0218``, ``DRT-1231``) was not needed and
  not exercised.
