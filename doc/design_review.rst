Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases by
reading and arithmetic. Each finding below changed the plan, and each has the
test or run that covers it. Pin counts per edge, IR drop, idle power, the SLVT
share, scan balance and the SRAM, crossbar and accumulator cycle budgets were
recomputed without a demonstrable fault; those are covered by the sign-off run
and the project's own scripts, not by a review test.

Findings R9 to R11 were found later, by working further cases through the
plan once the RTL existed. R9 and R10 were already handled in the RTL and
only the plan's text changed. R11 changed the RTL, the model and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Phased array, 64 elements at 0.22 mm, line steered 30 degrees at range
       600 units: a floor of ``t_x + pz`` holds ingress below the far
       channel's word, so the point never retires (deadlock).
     - High
     - The floor is ``t_x`` plus the distance to the nearest aperture element,
       bounded over the rest of the line, from the same monotonic root. The aperture is a descriptor field. A
       point waits only for ``min(need_word, F + 29)``, which ingress can
       always reach.
     - Bench run ``+test=steered_deep``, bit-exact. RTL assertion in
       ``bf_thread_ctl``: no point waits for data while ingress is held by
       the floor.
   * - R2
     - An emission start replaces the single base and weight set under the
       tail of the running lines; between emissions ingress overwrites the
       next emission's first words.
     - High
     - Two-entry emission queue with base, set and thread enables; each
       thread copies its descriptors at the line start; the floor holds the
       base of every queued emission; writes to a held set answer SLVERR.
     - Bench runs ``+test=pulses`` and ``+test=weights``, bit-exact, with the
       refused write checked.
   * - R3
     - At 6 or 7 lanes groups straddle weight words, a second weight read per
       issue caps the rate, and the partial last group hangs the adder tree.
     - Medium
     - One weight read per group and depth point into a two-word window with
       a byte rotator; idle lanes give zero products.
     - Own simulations at ``LANES`` = 6 and 7 (``tb/run_lanes.sh``): workload
       and geometry, bit-exact, throughput in proportion.
   * - R4
     - Virtual source behind the array: ``t_v + |p - v|`` is two rings late.
     - Medium
     - Signed ``t_v``; ``t_x = |p - v| - |t_v|`` for a source behind the
       array.
     - Bench run ``+test=geometry`` (focused and diverging, linear and
       phased), bit-exact; model test of the delays against the reference
       paper's equations, including this case (779.2 samples).
   * - R5
     - Root gates close on state that only their own clock can change: the
       last point is frozen, a weight load at idle is lost, a reset at idle
       never reaches gated flops.
     - High
     - ``bf_clock_ctl`` on the free clock opens every root gate on busy terms,
       a registered wake term and reset; ``bf_regs`` is never gated;
       ``s_echo_tready`` is low while the ingress gate is closed.
     - Bench run ``+test=wake``: idle, weight load, unpark, first beat, and a
       reset at idle with an access in the first cycle after it. The idle
       power run shows the gates closed.
   * - R6
     - A core reset in mid-round leaves channels one word apart for every
       later emission.
     - Medium
     - After a core reset ingress discards beats until the first channel 0
       beat at or after an emission start.
     - Bench run ``+test=core_reset``: reset in mid-round under traffic, an
       access in the first cycle after it, then a bit-exact emission.
   * - R7
     - ``s_echo_tready`` decided on the presented beat leaves 62 ps after the
       port budgets.
     - Medium
     - ``s_echo_tready`` comes from registers, one beat early; that beat is
       part of the guard band.
     - Placed and signed-off timing of the ``s_echo_*`` paths in ``func`` at
       SS; bench run ``+test=backpressure`` holds ingress at the floor.
   * - R8
     - A single unsteered straddling line with no bank conflict passes 16
       cycles from issue to crossbar output, because each lane's second
       reads queue behind its first.
     - Medium
     - A straddling tap reads its two words from two banks in one cycle as
       one window, so no tap needs two requests; issue also stalls while any
       lane holds more than three queued requests.
     - RTL assertion: issue to crossbar output at most 16 cycles for every
       request that did not lose arbitration, exercised by bench run
       ``+test=straddle``.
   * - R9
     - Idle block with the root gates closed: a one-cycle ``emit_start`` is
       sampled by the wake register, but the gated clock first rises when
       the pulse has ended, so ingress and thread control never see it.
     - High
     - ``bf_clock_ctl`` counts pulses on the free-running clock and holds
       them until ingress takes one with its gate open. All root gates share
       one enable, which stays open while any unit has work.
     - Bench run ``+test=wake``: at idle with the gates closed, a pulse with
       ``s_echo_tvalid`` low followed by the stream at the real-time rate
       (one beat in about 3.5 cycles), and a pulse with channel 20's beat
       held by the closed gate in mid-round, both bit-exact.
   * - R10
     - Lines at 30 and 31 degrees from different start ranges are in
       different depth zones in the same sweep. A weight word read once per
       group and point and shared by the sweep gives one of them the other's
       zone.
     - Medium
     - The two-word weight window is tagged with set, zone and word, and is
       checked with the issuing thread's own zone. A miss reloads it while
       issue waits.
     - Bench run ``+test=weights``, phase 2: lines at 30 and 31 degrees from
       ranges 6 units apart, which are in different zones in many sweeps,
       bit-exact.
   * - R11
     - An emission waits in the queue behind running lines and has not
       copied its descriptors. ``STATUS.DESC_FREE`` is clear, but descriptor
       writes are still taken, so the emission starts with the next
       emission's geometry and transmit source and no error is raised.
     - Medium
     - Writes to ``TX_*`` and ``LINE_*`` answer SLVERR and change nothing
       while ``STATUS.DESC_FREE`` is clear. The bit clears in the third cycle
       after the pulse, and the model refuses the same writes.
     - Bench run ``+test=pulses``: with one emission running and the next
       queued, the next emission's descriptor writes are refused, the queued
       emission runs bit-exact with its own descriptors, and the same writes
       are accepted once its lines have started.

Three more cases were worked against the plan and did not hold, and each has
a bench check. A thread whose line of one emission has ended does not take a
line of the queued emission (bench run ``+test=pulses``, with the queued
emission's first points 500 samples past its base). A broadside line at
200 mm on a 0.15 mm array, where every tap of some points straddles two
words, makes one request per tap and keeps the bound of R8 (bench run
``+test=straddle``). A pulse in mid-round, or in the cycle in which channel
0's beat is taken, gives the base that the specification defines (bench runs
``+test=straddle`` and ``+test=pulses``).
