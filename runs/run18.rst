Run 18: the repaired RTL toward layout
=======================================

Run 18 takes the repaired RTL of release 1.0 (``runs/run17_trial.rst``)
through the flow in ``build/flow``: stages on four threads, global and
detailed routing on 12. Its first attempt was started as the full sign-off
(``make signoff``) and stopped in the detailed router's first iteration;
its second attempt runs the same flow on the RTL that the first one
changed.

Attempt 1: RTL of commit ddcbbcb
--------------------------------

Commit ddcbbcb reworks the thread unit's paths that ended trial 2, each with
the same result in every cycle (the bench's input and output handshakes are
equal cycle by cycle to the previous RTL's in all twelve runs at LANES 6):
the floor compare against the round limit (one compare of each floor gives
both rooms, four gates deep), the sweep's one-zone test (pairwise), the
emission count (the push only selects the increment) and the set-up
engine's start point (a one-hot and-or). Synthesis gave 98,899 cells
(trial 2: 99,147).

.. code-block:: text

   stage                       attempt 1 (ddcbbcb)                 trial 2 (7d1cd26)
   placement                   +0.1 ps, hold -8.5 ps               +0.2 ps, hold -8.6 ps
   tree                        -46.7 ps, TNS -0.22 ns,             -52.2 ps, TNS -0.47 ns,
                               hold +7.6 ps                        hold +9.5 ps
   global route, first         -72.1 ps, TNS -22.3 ns,             -85.6 ps, TNS -25.7 ns,
                               hold -15.2 ps, no overflow          hold -26.1 ps, no overflow
   global route, round 1       -70.2 ps, TNS -3.84 ns,             -127.2 ps, TNS -2.56 ns,
                               hold -3.4 ps, 2,957 hold buffers    hold -1.0 ps
   global route, round 2       -59.4 ps, TNS -4.96 ns,             not run
                               hold -4.0 ps, 270 hold buffers

The floor compare into ingress readiness, trial 2's worst path, left the
lists. The worst path of each step moved:

.. code-block:: text

   tree, first route    u_ingress.written[1] -> u_thread_ctl.floor_branch/D       -46.7, -72.1 ps
   round 1              s_echo_tvalid (input) -> u_ingress.beat_channel[3]/D      -70.2 ps
                        u_tx_delay.phase[2] -> u_tx_delay.a_below[16]/D           -49.6 ps
   round 2              u_thread_ctl.candidate_group[2] -> flight_floor[67]/D     -59.4 ps

On the tree the floor-branch path runs from ingress's written count through
the subtraction of the current base and of 30, a compare of every point
floor and an OR of them (733 ps of data path), with ingress's clock 76 ps
later than the thread unit's. Round 2's worst path is the issue decision:
the candidate's group and zone against the weight unit's window tags and
back as ``go``, then through a buffer whose 120 ps wire reaches the point
floor queue. Its launch register sits 91 ps later on the thread unit's tree
than the capture register (one leaf of the 4,067-sink tree with a 77 ps
leaf net). Of the 147 endpoints below 0 after round 2, 37 are the thread
unit's point floor queue, 16 the second squarer's operand, 17 ingress's
beat registers. Round 2 ended with a larger total than round 1, so the
rounds were not converging; the run was stopped in the detailed router's
first iteration.

Fix in commit ea53aab: the written limit (written - base - 30) is a
register, loaded a cycle ahead from ingress's next written count (its
registered step is a new port) and from each base that the next cycle can
have, so only the late base select comes before the register. The bench's
handshakes are again equal cycle by cycle in all twelve runs, and a
simulation-only check of the register against the combinational limit held
through six runs. Synthesis: 99,287 cells.

Attempt 2: RTL of commit ea53aab
--------------------------------

.. code-block:: text

   stage                       attempt 2 (ea53aab)                 attempt 1 (ddcbbcb)
   synthesis                   99,287 cells                        98,899 cells
   placement                   0.0 ps, hold -8.7 ps                +0.1 ps, hold -8.5 ps
   tree                        -28.1 ps, TNS -0.11 ns,             -46.7 ps, TNS -0.22 ns,
                               hold +9.6 ps                        hold +7.6 ps
   global route, first         -50.1 ps, TNS -18.2 ns,             -72.1 ps, TNS -22.3 ns,
                               hold -8.8 ps, no overflow           hold -15.2 ps
   global route, round 1       -57.7 ps, TNS -2.59 ns,             -70.2 ps, TNS -3.84 ns
                               hold +8.8 ps
   global route, round 2       -54.3 ps, TNS -1.06 ns,             -59.4 ps, TNS -4.96 ns
                               hold -17.5 ps, no overflow

The floor branch and the issue decision left the lists, and the total fell
with each round. What stays is the transmit unit, and above all its second
squarer. After round 2, 43 endpoints are below 0 (``-format end`` on the
round's own parasitics): 13 are the second squarer's three products, 6
the result floor, 4 the root's input sum, and the rest the echo stream's
and the output stream's port registers (8 and 5). The worst path runs
from ``u_tx_delay.bound_operand[11]`` (round 1):

.. code-block:: text

   launch clock      532.2 ps, behind a leaf net split at the tree stage (max_length17057)
   capture clock     449.3 ps (bound_high_square[15]), 44.0 ps reconvergence credit
   data path         845.9 ps: two buffers for the operand's fanout, then a 154 ps wire to
                     the first product gate, then 17 gates of the product

The worst hold at round 2 is the same register as a capture point: its
late clock leaves ``u_tx_delay.first_end_pz[5]`` to ``bound_operand[5]``
at -17.5 ps (FF). Moving the operand's clock up the tree was looked at on
the tree database: it launches 42.7 ps after the clk mean there, but the
paths into it have only 25.6 ps of setup slack, so a move trades one side
for the other. The phase register ``u_tx_delay.phase[3]`` (535.7 ps, 80 ps
after the clk mean) launches the result-floor and root-sum paths (-10.7
and -21.7 ps).

Fix in commit 6701a31: the operand is held twice, the second copy
inverted so that synthesis keeps it apart; ``bound_operand`` feeds the two
squares and the copy the byte product, so that each register drives one
product. Synthesis: 99,451 cells.

Attempt 3: RTL of commit 6701a31
--------------------------------

.. code-block:: text

   stage                       attempt 3 (6701a31)                 attempt 2 (ea53aab)
   synthesis                   99,451 cells                        99,287 cells
   placement                   +0.4 ps                             0.0 ps, hold -8.7 ps
   tree                        -9.5 ps, TNS -0.17 ns,              -28.1 ps, TNS -0.11 ns,
                               hold +6.8 ps                        hold +9.6 ps
   global route, first         -88.6 ps, TNS -32.5 ns,             -50.1 ps, TNS -18.2 ns,
                               hold -48.5 ps                       hold -8.8 ps
   global route, round 1       -74.8 ps, TNS -9.93 ns,             -57.7 ps, TNS -2.59 ns,
                               hold -5.7 ps                        hold +8.8 ps
   global route, round 2       -63.8 ps, TNS -1.29 ns,             -54.3 ps, TNS -1.06 ns,
                               hold -5.6 ps, stopped               hold -17.5 ps

The tree was the best of the run (-9.5 ps), but global routing was not:
the placement differs from attempt 2's, and the worst paths moved again,
to the weight unit's tags into the thread unit's issue (-88.6 ps, first
route), a configuration register into the transmit unit (``u_regs.pitch[0]``
to ``u_tx_delay.last_high[13]``, -74.8 ps, round 1) and the second square's
sum (round 2). After round 2, 39 endpoints are below 0: 21 are ingress's
write queue (from ``u_ingress.wr_bank[1]``, up to -17.2 ps), 5 the second
square's sum, and the rest single paths in the transmit and thread units.
The worst:

.. code-block:: text

   u_tx_delay.bound_byte_product[1] -> u_tx_delay.bound_square[29]/D     -56.9 ps (-63.8 in the report)
   launch clock    648.0 ps, the last buffer a leaf split of the tree stage (wire17123)
   capture clock   487.1 ps, 49.3 ps reconvergence credit
   data path       770.7 ps: the three-term 32-bit sum

Cause across the attempts. On attempt 3's tree database, 740 of the 17,846
``clk`` register clock pins hang behind the 132 buffers that the tree
stage's leaf rule puts in series on leaf nets reaching over 40 um (the
``rsz::repair_net_cmd`` call in ``flow/cts.tcl``). Their clock arrives at
521.9 ps on average and at up to 649.2 ps, where no other register pin
arrives later than 538.0 ps (mean 492.7 ps). The transmit unit's worst
paths traced here launched from such pins in every attempt and in trial 2
(``max_length17192``, ``max_length17057``, ``wire17123``; trial 2's
``max_length17329``), and which registers land behind one changes with
the placement. The leaf rule exists for the clock-pin slew limit at TT
(``runs/cts_run12_trials.rst``). The next step is a split that keeps the
depth: a second leaf buffer on the leaf's parent net, taking the far
sinks, as the tree stage already does for late port registers, in place of
a buffer in series.

.. image:: run18_groute.png

*Attempt 3's database after the second global-route round (``make
floorplan-picture FLOORPLAN_PICTURE_DB=build/flow/groute.odb``), cells
coloured by unit.* The transmit unit (violet) lies in two parts at the
south-west and the south-east corners, about 150 um apart, and the thread
unit (red) fills the channels between the banks and reaches the north and
east edges. The second squarer's operand and its products, and the
transmit unit's clock leaves, span that distance, and a leaf net whose
sinks lie far apart is what the tree stage's leaf rule splits. Keeping the transmit
unit in one region is the other change that the next attempt needs.

Tree trial: long leaves split beside themselves
-----------------------------------------------

On attempt 3's stitched database the tree stage was run again with the
leaf rule changed (``flow/cts.tcl``): a long leaf driven by a buffer gets a
second buffer on the same parent net, which takes the sinks of one half of
the leaf (cut across its longer side), and each half's buffer is placed at
its sinks' centre; halves still over 40 um are split again, up to four
passes, and a leaf whose driver is no buffer is repaired in series as
before. Measured on the two tree databases (SS for the arrivals and the
timing, TT Liberty for the slew, placement parasitics with clock wires on
M5):

.. code-block:: text

                                   series buffers (attempt 3)    split beside (trial)
   long leaves                     132 buffers in series         115 splits, 0 in series,
                                                                 1 leaf still over 40 um
   clk register pins behind a      740, mean 521.9 ps,           5, mean 590.1 ps (behind 4
   series buffer                   max 649.2 ps                  wire buffers that the leaf
                                                                 rule did not make)
   all other clk register pins     17,106, mean 492.7 ps,        17,841, mean 494.1 ps,
                                   max 538.0 ps                  max 583.8 ps
   port registers > 44.4 ps        0 of 215                      0 of 215
   from the clk mean
   TT clock-pin slew               0 of 18,700 over 60 ps,       0 of 18,700 over 60 ps,
                                   at most 54.4 ps               at most 54.4 ps
   setup, after the stage's repair -9.5 ps, TNS -0.17 ns         -3.5 ps, TNS -0.04 ns
   hold                            +6.8 ps                       +6.8 ps

The latest register clock comes 65 ps earlier (583.8 or 592.4 against
649.2 ps), though the latest of the pins that were not behind a series
buffer rose by 46 ps, since the added buffers load the parent nets.

Global routing then ran on the trial's tree (same placement as attempt 3,
flow as committed with the leaf split):

.. code-block:: text

   stage                       leaf split (trial)                  attempt 3
   global route, first         -80.9 ps, TNS -19.5 ns,             -88.6 ps, TNS -32.5 ns,
                               hold -12.8 ps                       hold -48.5 ps
   global route, round 1       -36.8 ps, TNS -2.86 ns,             -74.8 ps, TNS -9.93 ns,
                               hold -2.5 ps                        hold -5.7 ps
   global route, round 2       -37.2 ps, TNS -5.59 ns,             -63.8 ps, TNS -1.29 ns,
                               hold -46.1 ps, no overflow          hold -5.6 ps

The worst paths after round 1 are the thread unit's issue decision
(``u_thread_ctl.candidate_zone[2]`` to ``issue_done[1]`` and the point
floor queue, -36.8 ps), after round 2 the second squarer
(``u_tx_delay.bound_operand[2]`` to ``bound_low_square[13]``, -37.2 ps) and
the transmit unit's phase-selected differences (-34.7 ps). Round 2 raised
the total and left hold misses at FF on ``u_tx_delay.zone[0]``: -46.1 ps
on its scan input (from ``u_apod.slot_data[67]``) and -33.5 ps on its
data input; they were not traced further before the session's end. The worst setup is better than attempt 3's at
every step (by 7.7, 38.0 and 26.6 ps); the transmit unit is still placed
in two parts.

Not run: detailed routing, the ECO, extraction, sign-off and the own
checks on any layout of the repaired RTL.
