grumium-bf block specification
==============================

grumium-bf is the receive beamformer of a handheld ultrasound SoC. It takes
echo samples from all 64 receive channels, forms up to eight receive lines per
emission by delay-and-sum, and streams the beamformed samples to the image
former. The block is one flat ASAP7 hard macro, ``grumium_bf``, closed at
1.125 GHz at SS (0.63 V, 100 C) with on-chip variation, with hold met at FF.

This document is the plan of the block: function, arithmetic, register map,
clocking, resets, floorplan, power and scan. What is seen at the ports and
registers is restated for integration in the interface specification
(``doc/interface.rst``). The transmit model follows section IV of
"Practical Applications of Synthetic Aperture Imaging" (Nikolov, Kortbek and
Jensen).

Normal operation
----------------

Software programs the array geometry, the transmit descriptor, one line
descriptor for each thread that should run, the depth zones and the two
apodization weight sets over AXI4-Lite. It then sets the thread enables. The
analog front end streams echo beats on ``s_echo_*`` and pulses ``emit_start``
at each emission. Each pulse queues an emission. Every enabled thread then
runs one receive line of that emission, from its first depth point to its
last, and each point gives one beamformed sample on ``m_bf_*``.

Eight hardware threads take turns at issue, one group of ``LANES``
consecutive channels per cycle. Each lane computes the focusing delay of its
channel, reads the echo buffer through the bank arbiter and the crossbar,
interpolates to 1/16 sample and applies the apodization weight. An adder tree
and eight per-thread accumulators finish the sum.

Units of length and time
------------------------

All coordinates and delays are in units of one-way sound travel per sample,
77 um at 1540 m/s and 20 MS/s. In these units the round-trip delay of an echo
in samples is the sum of the transmit and receive path lengths. The array lies
on the x axis, z points into the medium, and element ``c`` (0 to 63) lies at
``x_c``.

Fixed-point formats are written Qm.f for f fraction bits. All shifts of signed
values are arithmetic (floor). ``sat16(v)`` limits ``v`` to 0 to 65535.

Arithmetic
----------

The reference model (``model/``) implements the following exactly, and the
RTL is bit-exact to it.

Geometry
~~~~~~~~

=====================  ==========  =====================================================
quantity               format      definition
=====================  ==========  =====================================================
``elem_x0``            Q11.8 s20   ``GEOM_X0``
``pitch``              Q4.8 u12    ``GEOM_PITCH``
``xe8(c)``             Q.8 s21     ``elem_x0 + c * pitch``
``xe(c)``              Q.4 s17     ``xe8(c) >>> 4``
``px_acc``             Q.12 s28    ``LINE_X0 << 8`` at the line start, plus ``step_x`` per point
``pz_acc``             Q.12 s28    ``LINE_Z0 << 8`` at the line start, plus ``step_z`` per point
``px``                 Q11.4 s16   ``px_acc >>> 8``, limited to -32768 to 32767
``pz``                 Q12.4 u16   ``pz_acc >>> 8``, limited to 0 to 65535
=====================  ==========  =====================================================

Point ``k`` of a line (``k`` from 0) uses the accumulators after ``k`` steps.

Square root
~~~~~~~~~~~

Every distance is ``sqrt36(x)`` of a squared distance ``x`` in Q.8 (36 bits,
unsigned), giving the distance in Q.4. The table has 49 entries,
``T[i] = floor(sqrt(i / 16) * 2^14 + 0.5)`` for ``i`` from 16 to 64 (16384 to
32768).

.. code-block:: text

   sqrt36(x):
     if x == 0: return 0
     j  = lzc36(x) >> 1          # leading zeros of the 36-bit word, halved
     xn = x << (2 * j)           # 36 bits, top two bits not both zero
     i  = xn[35:30]              # 16 to 63
     fr = xn[29:22]
     s  = T[i] + (((T[i + 1] - T[i]) * fr) >> 8)
     return (s << 3) >> j        # 19 bits

The function is monotonic, so a smaller squared distance never gives a larger
root. The floor of the ring relies on this. Its error against the exact root
is below 3.0e-4 of the value plus one least significant bit.

Transmit term
~~~~~~~~~~~~~

The transmit descriptor holds the virtual source ``v = (vx, vz)`` (Q11.4,
signed) and ``t_v`` (Q15.4, signed 20 bits), the signed distance from the
emission's reference element to ``v``. A negative ``t_v`` marks a virtual
source behind the array (a diverging wave).

.. code-block:: text

   dv  = sqrt36(sat16(|px - vx|)^2 + sat16(|pz - vz|)^2)
   t_x = t_v + dv   if t_v < 0 or pz >= vz      # beyond the focus, or diverging
   t_x = t_v - dv   otherwise                    # between the array and the focus

With ``t_v`` negative the first form is ``|p - v| - |t_v|``, the reference
paper's equation 17. A plane wave is the limit of a distant virtual source and
needs no third form.

Receive delay
~~~~~~~~~~~~~

For channel ``c`` at point ``p``:

.. code-block:: text

   r   = sqrt36(sat16(|px - xe(c)|)^2 + pz^2)
   tau = t_x + r, limited to 0 to 2^18 - 1        # Q14.4
   n   = tau >> 4                                 # sample index from the emission base
   f   = tau & 15                                 # 1/16-sample fraction
   w   = base + (n >> 2)                          # absolute word index, modulo 2^16

Interpolation, weight and sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s0`` and ``s1`` are samples ``n`` and ``n + 1`` of the channel. Then:

.. code-block:: text

   y    = s0 + (((s1 - s0) * f) >>> 4)           # 16 bits, signed
   prod = y * weight                              # weight unsigned 8 bits, product signed 24 bits
   S    = sum of prod over the 64 channels        # full precision, signed 30 bits
   out  = sat24(round_half_even(S >>> OUT_SHIFT))

``round_half_even`` takes the ``OUT_SHIFT`` low bits of ``S`` off: the result
is rounded up when they exceed half, and when they equal half and the kept
part is odd. ``sat24`` limits it to -2^23 to 2^23 - 1. A channel outside the
line's aperture, and a lane beyond channel 63 in the last group, gives a zero
product and reads nothing.

Depth zones and weights
~~~~~~~~~~~~~~~~~~~~~~~

The zone of point ``k`` is the number of boundaries ``ZONE1`` to ``ZONE15``
that are at most ``k``, so the boundaries should rise. The weight of channel
``c`` is byte ``c`` of zone ``zone(k)`` of the emission's weight set.

Echo stream and ring
--------------------

Beats and rounds
~~~~~~~~~~~~~~~~

An echo beat carries four consecutive samples of the channel in
``s_echo_tuser``, the oldest in bits 15:0. The front end sends one beat of
each channel in turn, channel 0 first, and such a set of 64 beats is a round.
Ingress keeps the round count (16 bits) and one bit per channel that says
whether the channel's beat of the current round has been taken. Together they
are the per-channel word counters: the beat of channel ``c`` in round ``R``
carries samples ``4R`` to ``4R + 3`` of that channel, which form word ``R``.

A beat for a channel that already has its beat in the current round is
dropped, and ``ERRORS.ORDER`` is set. The round ends when all 64 channels
have their beat.

After reset ingress is unaligned. It takes and discards beats until the first
beat of channel 0 at or after an emission start, which begins round 0.

Ring placement
~~~~~~~~~~~~~~

Each channel keeps the last 32 words (128 samples). Word ``w`` of channel
``c`` lives in bank ``(c + w) mod 8`` at address ``{c[5:0], w[4:3]}``.
Consecutive words of a channel lie in different banks, and the beats of one
round rotate over all eight banks.

Emission base
~~~~~~~~~~~~~

An emission start sampled in a cycle takes as its base the first round none of
whose beats was taken before that cycle: the current round if no beat of it has
been taken, else the next one. Sample 0 of the emission on every channel is
the first sample of the base round.

A beat taken in the pulse's own cycle counts as taken after the pulse. A pulse
that comes with channel 0's beat therefore starts the emission at that beat,
whether the beat is taken in that cycle or later. A pulse in mid-round takes
the next round, whether the stream was stalled by ``s_echo_tvalid`` or by
``s_echo_tready``, and the rest of the current round still goes to the ring.

Floor and guard band
~~~~~~~~~~~~~~~~~~~~

The ring follows two rules. No word is read before its write has reached its
bank. No word is overwritten while a read of it can still be issued or is in
flight.

For each point ``k`` of a running line, the transmit unit computes two words
from the aperture ends ``lo = xe(first)`` and ``hi = xe(last)``. ``need_word``
lies past the last word that the point reads. ``floor_word`` is at most the
first word read by point ``k`` and by every later point of its line, whose
last point is ``e``:

.. code-block:: text

   r_max      = sqrt36(sat16(max(|px - lo|, |px - hi|))^2 + pz^2)
   need_word  = base + (limit(t_x + r_max) >> 6) + 1
   floor_word = base + (limit(t_low + r_low) >> 6)

``limit`` is the same as for ``tau``. ``r_low`` and ``t_low`` are lower bounds
of the distance to the nearest aperture point and of the transmit term over
the box from ``x_low`` to ``x_high`` and from ``z_low`` to ``z_high`` that
points ``k`` and ``e`` span:

.. code-block:: text

   gap   = max(0, lo - x_high, x_low - max(lo, hi))
   r_low = sqrt36(sat16(gap)^2 + z_low^2)
   dx    = max(0, vx - x_high, x_low - vx)
   dz    = max(0, vz - z_high, z_low - vz)
   t_low = t_v + sqrt36(sat16(dx)^2 + sat16(dz)^2)

With ``t_v >= 0``, a point short of the focal depth (``pz < vz``) has ``t_x =
t_v - dv``. While such points remain among points ``k`` to ``e``, the upper
bound of ``dv`` over them is taken instead, from two corner points ``a`` and
``b``:

.. code-block:: text

   dx    = max(|xa - vx|, |xb - vx|)
   dz    = max(|za - vz|, |zb - vz|)
   t_low = t_v - sqrt36(sat16(dx)^2 + sat16(dz)^2)

For a line going deeper (``step_z > 0``), such points remain while ``pz(k) <
vz``, ``a`` is point ``k`` and ``b`` is the crossing point ``c``, the last
point with ``pz < vz``. For any other line they remain while ``pz(e) < vz``,
``b`` is ``e``, and ``a`` is point ``k`` if ``pz(k) < vz``, else the crossing
point ``c``, the last point with ``pz >= vz``.

Every coordinate of points ``k`` to ``e`` lies within their box, ``pz`` is
monotonic along a line, ``sqrt36`` is monotonic and ``dv`` is largest at an
end of a run of points. Every word that points ``k`` to ``e`` read therefore
lies at or above ``floor_word``. For a line that goes deeper from inside the
aperture, away from a diverging source, ``floor_word`` is the first word of
point ``k`` itself.

Before a thread requests its first point, a set-up of 14 cycles computes
``e`` and ``c`` from the line's accumulators, ``c`` by a binary search over the
point index. Threads are set up one at a time, in thread order.

The floor ``F`` is the oldest (modulo 2^16, taken against the round count) of:
the ``floor_word`` of every issued point that has not yet been summed, the
``floor_word`` of the next point of every running line, and the base of every
queued emission whose lines have not all started. With none of these, ingress
is free.

Ingress takes a beat for word ``w`` only if ``w <= F + 29``. The guard band is
therefore two words: one because ``s_echo_tready`` is decided a cycle ahead,
and one that covers the straddling read of the last sample of a word. A point
is issued only once every channel's word ``min(need_word, F + 29)`` has reached
its bank. Ingress can always reach that word while the stream flows, so
neither side waits on the other.

At one depth point, the ``need_word`` of every running line must therefore
lie no more than 29 words above the lowest ``floor_word`` of the running
lines. Where every ``floor_word`` is the point's own first word, a safe rule
is a span of 112 samples from the smallest delay to the largest. A line whose
delays fall holds the floor at the lowest word that its remaining points read,
so that word counts toward the span of each of its points. A point beyond the
span is still issued, its reads beyond ``F + 29`` return older ring contents,
and ``ERRORS.SPAN`` is set. The block never waits for a word that ingress is
not allowed to write. At the start of an emission's lines the floor stays at
the emission's base until the first point of every line has been computed,
and a point that reads above base + 29 waits until then.

Aperture and steering limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The span at one point of one line is ``r_max - r_min`` from the formulas
above. For a line steered at angle theta with a receive aperture of half-width
``a``, at range ``R``, it is close to ``a * sin(theta) + a^2 cos^2(theta) /
(2R)`` once the point lies outside the aperture's ends, and ``sqrt(a^2 + z^2)
- z`` on axis. Adjacent lines add their spread of ``t_x`` and ``r``. The case
of design finding R1 (phased array, 64 elements at 0.22 mm, aperture of plus
and minus 90 units, 30 degrees, range 600 units) spans 89 samples and fits.
At 30 degrees the full 64-element aperture of that array stays within the
limit at every range; at 45 degrees the aperture should be limited to about
48 elements.

Emissions and threads
---------------------

Emission queue
~~~~~~~~~~~~~~

Each emission start is queued with its base, the weight set from
``CTRL.APOD_SET``, the thread enables from ``CTRL.THREAD_EN`` and the output
shift from ``CTRL.OUT_SHIFT``. Every point of the emission is rounded with that
shift, so ``CTRL`` can be written for the next emission while the lines run.
The queue has two entries: the current emission and one pending. A pulse that
finds both full is dropped and sets ``ERRORS.EMIT``.

Every enabled thread of the current emission starts its line at once if it is
idle. Starting the lines copies each thread's line descriptor into the thread
and the transmit descriptor into a single copy that the emission's lines share,
so software can write the next emission's descriptors once
``STATUS.DESC_FREE`` is set. When every line of the current
emission has been summed, the pending entry becomes current. A thread whose
line has ended waits for that, so no line of the pending emission starts early
on it. The tail of one emission and the start of the next therefore never mix
bases, weights or shifts.

``STATUS.DESC_FREE`` is clear while a queued emission with enabled threads has
not started its lines, and for one cycle after they start, since the bit comes
from a register. It clears in the third cycle after the pulse's cycle, when
the emission enters the queue. While it is clear, a write to ``TX_VX``,
``TX_VZ``, ``TX_TV`` or any ``LINE_*`` register is refused with SLVERR and
changes nothing, so a queued emission always starts with the descriptors that
stood when it was pulsed. A write that takes effect before the bit clears,
including one in the pulse's cycle, is copied by the emission's lines.

A weight set is held while a queued emission uses it. A write to a held set
is refused with SLVERR and changes nothing. Any accepted weight write empties
the weight window, so no weight read later returns a stale word.

The weight window holds two weight words, each tagged with its set, zone and
word address. Every group is checked against the tags with its own thread's
zone, and a miss loads the window while issue waits. Threads of one sweep that
are in different zones therefore never share a weight word.

Issue
~~~~~

Issue runs in sweeps. A sweep takes the running threads whose next point is
ready and issues group 0 of each, in thread order, then group 1 of each, up to
group ``ceil(64 / LANES) - 1``. Group ``g`` covers channels ``g * LANES`` to
``g * LANES + LANES - 1``. A thread that is not ready waits for the next
sweep, and a parked thread takes no issue slot.

A point is ready when its values are computed and its data has been written
(see the floor). Issue stalls while any lane holds more than three queued
requests, while 16 groups are issued and not yet summed, and while the weight
window is loaded.

Lane
~~~~

Each lane handles channel ``g * LANES + l`` of the group ``g`` issued to it.
The pipeline, from issue in cycle 0:

=======  ===============================================================
cycle    stage
=======  ===============================================================
0        issue: thread, group, ``px``, ``pz^2``, ``t_x``, base, zone
1        element position, weight
2        ``dx = sat16(|px - xe(c)|)``
3        ``dx^2 + pz^2`` in one carry-save sum
4 to 6   square root (normalize, table, interpolate)
7        plus ``t_x``, channel and aperture check
8        split into word, sample and fraction, banks, window reuse check,
         request queue and tap queue
9        arbitration to registered grants
10       bank address and enable at the SRAM pins
11       SRAM read, bank output register
12       crossbar into the lane's window FIFO
13       first cycle in which the tap can fire: sample select, ``s1 - s0``
14       interpolation
15       weight product into the product queue
=======  ===============================================================

The fields that are the same for every lane of a group (group, aperture,
element position of the group, ``px``, ``pz^2``, ``t_x`` and base) are
delayed once in the top, each to the cycle before the lanes use it. Each lane
registers them once more, so the wire from the top to the lane bands has a
cycle of its own.

A lane reads windows of four samples. For ``n mod 4`` from 0 to 2 the window
is word ``w``, read from one bank. For ``n mod 4 = 3`` it is samples ``n - 2``
to ``n + 1``: bits 63:16 from word ``w`` in bank ``(c + w) mod 8`` and bits
15:0 from word ``w + 1`` in the next bank, both read in the same cycle. In
either case sample ``m`` sits at bits ``16 * (m mod 4)``. Each request
therefore reads at most two banks in one cycle, and a tap never needs two
requests.

Each lane keeps the tags (channel and first sample) of the last two windows it
requested. A tap whose samples ``n`` and ``n + 1`` lie in one of them makes no
request and uses that window. Adjacent lines in a sweep read nearly the same
samples of the same channel in consecutive cycles, so most of their taps make
no request. Both tags are cleared in every cycle in which the lane is empty
(no group in its pipeline, no tap queued, no window held and no product
outstanding), so a tag never outlives a wrap of the 16-bit word count.

Issue to crossbar output takes 12 cycles when no request loses arbitration,
and never more than 16 in that case. The RTL asserts this bound.

The crossbar writes each window straight into the lane's window FIFO of
three slots. The arbiter keeps one credit per free slot and grants a lane's
request only while the lane holds a credit, and a slot is freed when the tap
that needs its window fires. Taps fire in issue order. A tap that makes a
request fires once its window is in the FIFO, and any other tap needs no
window. A tap also waits while four taps of its lane have fired and their
products have not been taken by the adder tree, which is the depth of the
product queue. The product queue holds the weighted sample of each tap, which
goes to the adder tree as it stands.

Bank arbiter
~~~~~~~~~~~~

Each cycle the arbiter looks at the oldest request of every lane and at the
oldest ingress write. A lane's request is granted when no older lane request
wants any of its banks, so requests are served oldest first and a lane gets at
most one grant a cycle. The ingress write takes its bank when no lane is
granted it, and once it has waited four cycles it goes ahead of the lanes.
Grants are registered, and the crossbar routes each bank's word to the lane
that it was granted to three cycles earlier.

Lane back end and sum
~~~~~~~~~~~~~~~~~~~~~

Taps leave each lane in issue order. The product of a tap waits in the lane's
product queue until every lane holds its product of the same group. The adder
tree then sums them and the issuing thread's accumulator adds the sum. After
the last group of a point, the accumulator rounds and saturates the sum and
queues it for output. Output back-pressure stops the sum, then the lanes and
then issue, so nothing is lost.

The take is decided one cycle ahead and registered in the adder tree, so the
lanes, the accumulators and issue all see it from a flop. For that decision
each lane reports whether it will hold at least one product in the next cycle
and whether it will hold two, and the accumulators report whether they will
have room for one more point. A lane whose product is being taken must hold
two. A take therefore still falls in the first cycle in which every lane
holds the product and the accumulator has room.

Output
~~~~~~

An output beat carries the sample in bits 23:0 and the line number from the descriptor in bits 31:24. ``m_bf_tlast``
marks the last point of a line. The samples of one line leave in point order.
Lines that run together interleave in issue order, which depends on timing.
The output stage holds two beats, the output register and a skid register,
and takes a beat from the accumulators only while the skid register is
empty. ``m_bf_tready`` therefore reaches no logic ahead of the output
registers, and with it held high one beat leaves in every cycle.

Register map
------------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Every access
must be a whole word: a write with other than all four strobes set is refused
with SLVERR. An address that is not listed, or whose bits 1:0 are not zero, answers
SLVERR and reads 0. Writes
to read-only registers answer SLVERR. Writes to the transmit and line
descriptors answer SLVERR while ``STATUS.DESC_FREE`` is clear (section
Emission queue).

=========  ===============  ====  ===============================================
address    register         type  fields
=========  ===============  ====  ===============================================
0x000      ID               RO    [31:16] 0x4246, [15:8] threads (8), [7:0] ``LANES``
0x004      CTRL             RW    [7:0] THREAD_EN, [8] APOD_SET, [11:9] OUT_SHIFT (6)
0x008      STATUS           RO    [1:0] SETS_HELD, [9:2] RUNNING, [10] QUEUE_FULL,
                                  [11] ALIGNED, [12] DESC_FREE
0x00C      ERRORS           W1C   [0] EMIT, [1] SPAN, [2] ORDER
0x010      EMIT_COUNT       RO    emissions queued since reset, 32 bits
0x014      SAMPLE_COUNT     RO    output beats since reset, 32 bits
0x020      GEOM_X0          RW    [19:0] ``elem_x0``
0x024      GEOM_PITCH       RW    [11:0] ``pitch``
0x030      TX_VX            RW    [15:0] ``vx``
0x034      TX_VZ            RW    [15:0] ``vz``
0x038      TX_TV            RW    [19:0] ``t_v``
0x040      ZONE1..ZONE15    RW    [12:0] first point of zone 1 to 15, at 0x040 + 4 (z - 1),
                                  reset 0x1FFF
0x100      LINE_X0 (t)      RW    [15:0] ``px`` of point 0, Q11.4 signed
0x104      LINE_Z0 (t)      RW    [15:0] ``pz`` of point 0, Q12.4
0x108      LINE_STEP (t)    RW    [13:0] ``step_x``, [29:16] ``step_z``, Q1.12 signed
0x10C      LINE_POINTS (t)  RW    [12:0] points (0 runs no point), [23:16] line number
0x110      LINE_APER (t)    RW    [5:0] first channel, [13:8] last channel
0x800      WEIGHTS          WO    two sets of 16 zones by 64 bytes
=========  ===============  ====  ===============================================

The line descriptor of thread ``t`` is at 0x100 + 0x20 t. Every field resets
to 0 unless shown otherwise; ``LINE_APER`` resets to channels 0 to 63. Bits
outside the fields read 0, and writes to them are ignored. A first channel
above the last channel selects no channel, and the line runs to its end with
samples of 0. The reference model does not accept such a line.

Weight byte ``c`` of zone ``z`` of set ``s`` is at 0x800 + 0x400 s + 0x40 z +
c. Memory word ``{s, z, c[5:3]}`` holds channels ``8 c[5:3]`` to
``8 c[5:3] + 7``. A write to the low half of a word (address bit 2 clear) is
held in a staging register, and a write to the high half writes the whole
word from the staged low half and the new high half. Reads of the weight space
answer SLVERR.

Clocks
------

=========  ===========  ============  =============================================
clock      port         period        use
=========  ===========  ============  =============================================
clk        ``clk``      888.888 ps    everything but the AXI4-Lite slave
cfg_clk    ``cfg_clk``  1777.776 ps   AXI4-Lite slave and the register file
=========  ===========  ============  =============================================

``cfg_clk`` is ``clk`` divided by two outside the block, with its rising edges
on alternate rising edges of ``clk`` at the pins. The two are timed together
as synchronous clocks and the ``cfg_clk`` tree is balanced to the ``clk``
tree. Every transfer between them is a single-cycle synchronous path, so there
are no synchronizers. A request from one domain to the other is a level that
toggles, so a pulse of one domain is never lost or seen twice by the other.

Resets
------

Each domain has its own synchronous, active-low reset, ``rst_n`` for ``clk``
and ``cfg_rst_n`` for ``cfg_clk``. No flop has an asynchronous reset. Each is
registered once at the top of its domain, so the logic resets one cycle after
the pin and leaves reset one cycle after it.

``rst_n`` alone empties the emission queue, the threads, the lanes, the sums
and the output queue, makes ingress unaligned and clears the counters and
errors that live in the core. The register file, the weights and the ring
contents are kept. While it is asserted ``s_echo_tready`` and ``m_bf_tvalid``
are low and register reads go on. The AXI4-Lite write channels are not ready,
since a weight write needs the core, but they still take a write address or
data at the first ``cfg_clk`` edge after the ``clk`` edge that samples
``rst_n`` low. A write taken up to that edge completes. A register write takes
effect and is answered at once, and a weight or ``ERRORS`` write is made and
answered once the core leaves reset.

``cfg_rst_n`` alone returns every register to its reset value and ends any
AXI4-Lite transfer without a response. A weight write that the reset ends
may or may not reach the SRAM, but never in part. While it is asserted every AXI4-Lite
ready and valid output is low. Running lines finish with the descriptors that
they copied and the ``OUT_SHIFT`` of their emission, but read the geometry and
the zones at their reset values from then on, so their remaining samples are
not defined. No new line starts, because ``THREAD_EN`` is clear.

Clock gating
------------

Root clock gates sit near the clock root, one for each unit and each SRAM,
with register-level gates from synthesis below them. ``bf_clock_ctl`` drives
their enables from the free-running clock. A unit's root gate is open while
any core unit is busy (valid bits, queues, pending writes, running lines), for
a registered wake term (``s_echo_tvalid``, ``emit_start``, or an AXI4-Lite
write bound for the core), and while ``rst_n`` is asserted, so that work in
flight drains before the gates close and a gated unit still resets. The units'
root gates share this one enable, so no unit is closed while another holds
work for it. The enable comes straight from a register, because the root
gates see their clock several hundred picoseconds before the registers do.
That register takes ``rst_n`` in the same cycle as the core's reset register,
so a one-cycle reset still reaches every gated unit. The 13 root gates of the
units and lanes and that register are placed as one group in the channel
between the two pairs of bank columns, and the tree is built with the gates
held there, so the enable wire is a few microns long wherever the units lie
and the gated trees start from the middle of the die.

Register-level gates from synthesis are kept out of the thread unit, the bank
arbiter, ingress and the weight unit. Their registers are enabled by the
issue, grant and window decisions of the same cycle, which would reach a gate
too late, and the units are root-gated anyway. ``emit_start`` is counted on the free-running clock and held
there until ingress takes it with its gate open, which is the cycle after the
pulse, so a one-cycle pulse at idle is never lost. An echo bank's gate opens
only in the cycle of an access. ``bf_regs`` is never gated, and
``s_echo_tready`` is low while the ingress gate is closed. Every gate is
transparent while ``scan_en`` is high.

Port budgets
------------

The specification's budgets of the ports (in the interface specification)
count from the mean arrival of the clock at the block's registers. The
constraints add what the requirements leave to the block:

==========================  =================================================
item                        value and reason
==========================  =================================================
``rst_n``, ``cfg_rst_n``    half the period of their clock (444 ps and 889 ps).
                            ``rst_n`` feeds the core's reset register and the
                            root-gate enable register, and ``cfg_rst_n`` the
                            register file's reset register, so only the path
                            from the south pins to them is inside.
scan ports                  40% of the period, in both modes (2 ns in shift).
                            About 2.9 ns is then left inside to reach the
                            chain ends across the core.
drivers                     ``BUFx4_ASAP7_75t_R`` on data inputs (a mid-size
                            neighbour), ``BUFx8_ASAP7_75t_R`` on the clocks
                            (the SoC tree's leaf, drive 8 at most).
loads                       10 fF on every port: a ``BUFx4`` input and 50 um of
                            top-level wire at 0.173 fF/um.
==========================  =================================================

Floorplan
---------

The core is frozen at 257.796 by 160.92 um (596 rows of 4,774 sites) inside a
2.16 um margin, so the die is 262.116 by 165.24 um. It was sized for 48%
utilization at aspect 1.6:1, long side east-west, from run 6's netlist of the
frozen RTL (87,781 cells after synthesis, about 13,590 um2 of cells after the
scan swap) and the nine SRAMs (6,320 um2). The release netlist fills 48.1% of
the core at the floorplan (release run), and the floorplan stage stops on a
netlist that fills more than 52%.

The eight echo banks form a ring at the centre, in four columns of two. An
SRAM has its 139 signal pins on one edge (M4), so the two columns of a pair
face each other, the west one mirrored, across a pin channel. Each pin gets a
bank register or mux stage and room for about five hold buffers, which at 60%
density for two banks gives a channel of 11.0 um. The pairs stand the same
distance apart, and a 10 um channel between the two rows holds the arbiter
and the last crossbar level. The rows in a pin channel reach the grid only
through the M9 straps that cross it (section Power grid), so the ring is moved
east or west by the fewest sites that put one strap of each net over every
channel. Signals cross the SRAMs on M5 to M7. The weight
SRAM sits on the south edge west of the ring, pins facing east, beside the
AXI4-Lite pins.

Half of the lanes lie west of the ring and half east, each in a horizontal
band (a placement region and group named ``lane<i>``) sized for 55% density
of its lane's area after the clock tree and repair, taken as 1.09 times the
scan netlist's (as measured in run 11), stacked from the lowest lane at the
top. Global placement keeps one free site either side of every cell for
access to the cells' M1 pins. Every register of a lane from the
crossbar output to the product queue (the ``slice_`` registers) is placed
before global placement in its band: each register bus is a column with bit
0 at the south edge of the band, and the columns follow the data away from
the ring in the order of the register stages. ``flow/slice_report.tcl``
reports this after placement.

Pins: ``s_echo_*`` on the west edge, ``m_bf_*`` on the east edge in its
upper half (near the adder tree and accumulators), ``s_axil_*`` on the south
edge beside the weight SRAM, the clocks and resets at the centre of the
south edge with ``emit_start`` beside them, and the scan ports on the north
edge.

Power grid
----------

Cell rails are on M1 and M2. Straps are on M8 and M9 only, joined to the
rails and to the SRAMs' supply pins by via stacks, so M3 to M7 stay free for
signals. The M9 straps are 0.6 um wide, one of each net every 2.7 um,
the first centred 0.675 um into the core and the other net's half a pitch
later. The M8 straps are 0.36 um wide at the same pitch, each centred on a
rail of its own net (the first 0.54 um into the core), so that no rail stack
of the other net passes through them; M8 joins M9 by cut arrays where they
cross. A rail joins M9 by
a stack one cut wide where an M9 strap crosses it, with its M5-M6 and M6-M7
cuts on M6 tracks and its M6 pads one M6 wire wide; the SRAMs' M4 supply pins
join M9 by stacks of up to four cuts. Stack shapes that the rule deck would
fail are drawn again after the grid is built (``flow/grid.tcl``). The power
pins are the M9 straps. Static drop is held to 3% per rail at TT with each
SRAM taken as 2 mW.

Scan
----

Every flop is a ``SDFHx1_ASAP7_75t_R`` after synthesis, with its scan enable
on ``scan_en``. The cell has only QN, so a chain inverts at every flop and its
stitching accounts for that. Full scan uses 16 chains balanced to within one
flop, stitched by placement, with a lockup latch where a chain passes between
``clk`` and ``cfg_clk`` flops. The chains are ordered after detailed
placement (``flow/scan_stitch.tcl``) by clock-gate group: the flops under
one gate (or on one root clock) are stitched as one run, in a short path
through their locations, and the groups follow one another end to end. A
link then crosses from one gate's clock to another's only at a group's end,
so the tree's skew between leaves reaches few links. ``scan_in[i]`` and
``scan_out[i]`` are the ends of chain ``i``. A bit shifted in appears at
``scan_out`` after as many ``clk`` edges as the chain has flops, inverted when
that number is odd. ``scan_chains.rpt`` in the flow folder lists each chain's
length, ends and polarity. Every clock gate is transparent while
``scan_en`` is high.

Units
-----

===================  ==============================================================
unit                 function
===================  ==============================================================
``bf_regs``          AXI4-Lite slave and register file (``cfg_clk``)
``bf_ingress``       echo stream, rounds, emission base, ring flow control, writes
``bf_thread_ctl``    threads, emission queue, line set-up, floor, sweeps and issue
``bf_tx_delay``      transmit term and ring words of each point
``bf_lane``          receive delay, window reuse, requests, interpolation, weight
``bf_sqrt``          table square root, in every lane and in ``bf_tx_delay``
``bf_bank_arb``      lane requests and ingress writes to the eight banks
``bf_xbar``          crossbar of 64-bit words from the banks to the lanes
``bf_echo_ram``      one echo bank and its clock gate (eight instances)
``bf_apod``          weight SRAM, weight window, byte rotator, AXI4-Lite load path
``bf_adder_tree``    full-precision sum of a group's products
``bf_accum``         per-thread accumulators, rounding, saturation, output queue
``bf_egress``        output stream
``bf_clock_ctl``     root gate enables
``bf_clock_gate``    wrapper of ``ICGx1_ASAP7_75t_R``
===================  ==============================================================

Sizing and throughput
~~~~~~~~~~~~~~~~~~~~~

``LANES`` is the sizing parameter, and 6 to 8 are accepted. The plan estimated
50,000 instances at 8 lanes. Flat synthesis of the first full RTL gave 142,475
cells at 8 lanes. After the area work 6 lanes came nearest the estimate, so
``LANES`` is 6, and the release netlist has 88,006 cells after synthesis
(release run). The run record "Sizing: cells per unit and the choice of
LANES" gives the cells of each unit.

The throughput target is 0.65 taps per lane-cycle (5.2 taps per cycle at 8
lanes) on the workload below, and it is set for that workload alone. Four
lines of 64 channels with one point per sample need 256 taps per sample, which
is 4.55 taps per cycle at 20 MS/s and 1.125 GHz.

The workload is one emission on a phased array of 64 elements at 0.22 mm,
centred on x = 0, with every channel in the aperture. The transmit is focused
at 40 mm on a beam steered 20 degrees. Four lines, on threads 0 to 3, are
steered 19.5 to 20.5 degrees, 1/3 degree apart. Each starts at range 150
units and runs 128 points 0.5 units apart, with zones 1 and 2 starting at
points 40 and 88. The pulse comes with channel 0's beat of the emission's
first round. The front end then offers a beat in every cycle until the rounds
that the lines read, and two more, have been sent, and ``m_bf_tready`` is held
high. The figure counts 64 taps for every output beat after the 20th and
divides them by the cycles from the 20th beat to the last. At ``LANES`` = 6
the workload measures 4.745 taps per cycle (0.79 per lane-cycle).
