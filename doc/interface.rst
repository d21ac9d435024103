grumium-bf interface
====================

This is what chip integration and software see of ``grumium_bf``: its ports,
their timing and protocols, the registers, and the outcome wherever two
requests meet on one address or resource. The arithmetic behind the results,
the register fields and the ring rules are given once, in the specification,
and are only referred to here.

Ports
-----

==================  =====  =====  =========  =======================================================
port                dir    width  clock      function
==================  =====  =====  =========  =======================================================
``clk``             in     1                 core clock, 1.125 GHz
``cfg_clk``         in     1                 AXI4-Lite clock, ``clk`` divided by two, edges aligned
``rst_n``           in     1      clk        core reset, synchronous, active low
``cfg_rst_n``       in     1      cfg_clk    register file reset, synchronous, active low
``s_echo_tdata``    in     64     clk        four samples of one channel, oldest in bits 15:0
``s_echo_tuser``    in     6      clk        channel of the beat
``s_echo_tvalid``   in     1      clk        beat valid
``s_echo_tready``   out    1      clk        beat accepted when both are high
``emit_start``      in     1      clk        emission start, one cycle
``m_bf_tdata``      out    32     clk        [23:0] beamformed sample, [31:24] line number
``m_bf_tlast``      out    1      clk        last point of a line
``m_bf_tvalid``     out    1      clk        output beat valid
``m_bf_tready``     in     1      clk        output beat taken when both are high
``s_axil_aw*``      in/o   12+2   cfg_clk    write address (``awaddr``, ``awvalid``, ``awready``)
``s_axil_w*``       in/o   32+6   cfg_clk    write data (``wdata``, ``wstrb``, ``wvalid``, ``wready``)
``s_axil_b*``       in/o   4      cfg_clk    write response (``bresp``, ``bvalid``, ``bready``)
``s_axil_ar*``      in/o   12+2   cfg_clk    read address (``araddr``, ``arvalid``, ``arready``)
``s_axil_r*``       in/o   32+4   cfg_clk    read data (``rdata``, ``rresp``, ``rvalid``, ``rready``)
``scan_en``         in     1                 scan shift enable, 0 in functional mode
``scan_in``         in     16                scan chain inputs
``scan_out``        out    16                scan chain outputs
==================  =====  =====  =========  =======================================================

Timing at the pins
~~~~~~~~~~~~~~~~~~

The budgets below are the time that the outside takes of each clock period,
counted from the mean arrival of the clock at the block's registers. Both
directions of a stream's handshake have the stream's budget.

=======================  ===========  ============  ========
ports                    clock        outside, in   outside, out
=======================  ===========  ============  ========
``s_echo_*``             clk          400 ps        400 ps
``emit_start``           clk          450 ps
``m_bf_*``               clk          360 ps        360 ps
``s_axil_*``             cfg_clk      800 ps        800 ps
=======================  ===========  ============  ========

Every output is driven straight from a register, and no input reaches an
output in the same cycle.

Echo stream
-----------

The front end sends rounds of 64 beats, one for each channel in order,
channel 0 first (specification, section Beats and rounds). ``s_echo_tready``
is decided from registers one cycle ahead, so it can be low for a beat that
the ring could have taken. It is low while the core is in reset, while the
ring is full up to the floor and while ingress is clock-gated; the first beat
after idle waits one or two cycles for the gate to open, and after a few idle
cycles with ``s_echo_tvalid`` low and nothing running, ``s_echo_tready`` is
low. With no line running and the ring free, ingress takes one beat in every
cycle, because a write takes its bank at once when no lane wants it. After a core reset,
beats are taken and discarded until the first beat of channel 0 at or after
an emission start.

``emit_start`` is sampled in every cycle, whatever the stream does. The
emission's base is the first round of which no beat was taken before the
pulse's cycle (specification, section Emission base). The front end should
pulse it together with channel 0's beat of the round that starts the
emission. That beat starts the emission whether it is taken in the pulse's
cycle or later. A pulse in mid-round starts the emission at the next round,
whether the stream is stalled by ``s_echo_tvalid`` low or by
``s_echo_tready`` low, and the rest of the current round is still taken. A
pulse at idle with the gates closed is held until ingress takes it, so it
needs no beat with it.

Output stream
-------------

One beat per depth point. The samples of one line leave in point order and the
last one has ``m_bf_tlast`` set. Lines that run together interleave in an
order that depends on timing, so a receiver sorts beats by the line number in
bits 31:24. With ``m_bf_tready`` held high the stream can deliver one beat
in every cycle, so queued samples leave back to back. ``m_bf_tready`` may stay
low for any time: the block stops issue
and then holds the echo stream at the floor, and nothing is lost.

AXI4-Lite
---------

The slave takes one write and one read at a time. ``awvalid`` and ``wvalid``
may come in either order or together. The write response is sent once the
write has taken effect: for a weight write, once the word is in the SRAM or
the write has been refused. Every access is a whole word; the register map,
reset values and the SLVERR cases are in the specification, section Register
map. An address whose bits 1:0 are not zero answers SLVERR and changes
nothing.

Where requests meet
-------------------

==========================================  ===================================================================
requests                                    outcome
==========================================  ===================================================================
ingress write and a lane read of one word   Cannot meet. A point is issued only after every word it reads has
                                            reached its bank, and ingress never writes a word at or below the
                                            floor, which covers every point issued and not yet summed and every
                                            point that a running line can still issue.
ingress write and lane reads of one bank    The arbiter serves the lanes first, oldest request first. The write
                                            takes the bank in the first cycle no lane is granted it, and after
                                            four cycles of waiting it goes before the lanes.
two lanes on one bank                       The older request is granted; the other waits a cycle.
AXI4-Lite weight write and a weight read    The write takes the SRAM in its cycle and issue waits one cycle. The
                                            weight window is emptied, so no later read returns the old word.
                                            Only a set that no queued emission holds can be written, so running
                                            lines never see a change.
weight write and an emission start          The set is held from the cycle in which the pulse is sampled. A
                                            write that reaches the core in that cycle or later is refused with
                                            SLVERR. A pulse that finds the queue full holds its set for the two
                                            cycles after its own, in which ``STATUS.SETS_HELD`` shows it and
                                            writes to it are refused, and is then dropped.
register write and an emission start        The emission takes ``CTRL`` as it stands in the cycle of the pulse; a
                                            write that lands in the same cycle counts for the next emission.
geometry or zone write and running lines    Running lines read ``GEOM_X0``, ``GEOM_PITCH`` and ``ZONE1`` to
                                            ``ZONE15`` as they compute and issue each point, so a write changes
                                            the points computed after it. A point under way when it lands can
                                            take part of its values from each, and its sample is not defined.
descriptor write and a line start           A line copies its descriptor when it starts. A write to ``TX_*`` or
                                            ``LINE_*`` while ``STATUS.DESC_FREE`` is clear is refused with SLVERR
                                            and changes nothing.
descriptor write and an emission start      ``STATUS.DESC_FREE`` clears in the third cycle after the pulse's cycle.
                                            A descriptor write that takes effect before that, including one in
                                            the pulse's cycle, is copied by the emission's lines. Later writes are
                                            refused until all its lines have started.
emission start and running lines            The emission is queued. Its lines start when every line of the
                                            current emission has been summed, and a thread whose line has ended
                                            waits until then. A pulse that finds two emissions queued is dropped
                                            and sets ``ERRORS.EMIT``.
emission start and an echo beat             A beat taken in the pulse's cycle belongs to the new emission. A pulse
                                            in mid-round starts the emission at the next round.
two emission starts in one round            Both are queued with the same base if no beat came between them.
AXI4-Lite read and write of one register    Independent. A read accepted in the same cycle as a write to the
                                            same register returns the value before the write.
``rst_n`` while ``cfg_clk`` logic runs      See the specification, section Resets. The write channels stall,
                                            reads go on, the register file and weights are kept.
``cfg_rst_n`` while the core runs           See the specification, section Resets. Running lines end with their
                                            copied descriptors and shift and the reset geometry and zones.
==========================================  ===================================================================

Software sequence
-----------------

A typical emission is programmed in this order: geometry, zones and weights
once; then for each emission the transmit descriptor and the line descriptors
of the threads that will run, ``CTRL`` (thread enables and weight set), and
the pulse from the front end. The next emission's descriptors can be written
as soon as ``STATUS.DESC_FREE`` is set, while the current lines run, and they
are refused with SLVERR while it is clear. A weight set can be rewritten once
``STATUS.SETS_HELD`` shows it free.
