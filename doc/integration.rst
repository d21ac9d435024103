grumium-bf integration
======================

``grumium_bf`` is one flat ASAP7 hard macro, 262.116 by 165.24 um, with its
core 2.16 um inside the die edge. Its signal pins lie on the die edge on M4
(west and east) and M5 (south and north). Its supplies are the M9 straps over
the whole core. The block takes two clocks, ``clk`` at 1.125 GHz and
``cfg_clk`` at 562.5 MHz, which the top must deliver as one synchronous pair.
This document gives what the top needs to place, wire, clock, reset, test and
time the block. Port functions and protocols are in the interface
specification, and the reasons behind the block's own plan are in the
specification.

The figures here are those of release 1.0 (commit bb29592). They were
measured on run 16's final database, which the release run built again
exactly (the same DEF, netlist and views).

Pins
----

Positions are the centre of each pin along its edge, from the die's
south-west corner, and a bus runs from its lowest bit at the first position
to its highest at the last, in even steps. Every signal pin is a rectangle
0.2 um deep into the die, 0.024 um wide. The table is generated from run 15's
power grid stage database (``make pin-table``). Pins are fixed from the
floorplan on, so later stages do not move them.

.. include:: pin_table.rst

Clocks and port budgets
-----------------------

======================================  ========  ==========  ==========  ===========
ports                                   clock     input max   output max  share
======================================  ========  ==========  ==========  ===========
``s_echo_tdata``, ``s_echo_tuser``,     clk       400 ps      400 ps      45.0%
``s_echo_tvalid``, ``s_echo_tready``
``emit_start``                          clk       450 ps                  50.6%
``m_bf_tdata``, ``m_bf_tlast``,         clk       360 ps      360 ps      40.5%
``m_bf_tvalid``, ``m_bf_tready``
``rst_n``                               clk       444.4 ps                50.0%
``scan_in``, ``scan_out`` (functional)  clk       355.6 ps    355.6 ps    40.0%
``s_axil_*``                            cfg_clk   800 ps      800 ps      45.0%
``cfg_rst_n``                           cfg_clk   888.9 ps                50.0%
every port in ``shift``                 clk or    2,000 ps    2,000 ps    40.0%
                                        cfg_clk
======================================  ========  ==========  ==========  ===========

The budgets are the time that the outside takes of each period (888.888 ps
for ``clk``, 1,777.776 ps for ``cfg_clk``, 5 ns in ``shift``). They count from
the mean arrival of the clock at the block's registers, not from the clock
pin, so the top must add the block's insertion delay (section Clock
insertion) to its own launch and capture clocks. Every minimum delay is 0 ps,
so an input may not change before the clock edge reaches the block's
registers, and an output can change as soon as that edge does. ``scan_en``
is a case setting in each mode and is not timed.

The constraints take a ``BUFx8_ASAP7_75t_R`` driving each clock pin, a
``BUFx4_ASAP7_75t_R`` driving every other input, and 10 fF on every port.
The block's own clock uncertainty is 27 ps for setup and 8 ps for hold, with
derates of 0.95 (early) and 1.05 (late) on every cell and wire and 0.90 and
1.10 on the SRAM arcs.

Phasing of cfg_clk
~~~~~~~~~~~~~~~~~~

``cfg_clk`` must be ``clk`` divided by two outside the block, with each rising
edge of ``cfg_clk`` on a rising edge of ``clk`` at the two pins. The two
clocks are timed together, so every transfer between them is a single-cycle
path with no synchronizer. The block balances the ``cfg_clk`` tree to the
``clk`` tree: the tree stage adds buffers at the ``cfg_clk`` root until its
mean arrival is within 5 ps of ``clk``'s at SS. Timing repair after the
tree moves them apart again, and on run 16's final database the means are
513.8 ps for ``cfg_clk`` and 490.9 ps for ``clk`` at SS (22.9 ps apart,
table below).
The block's timing takes no skew between the two pins. Any skew that the top
leaves between them comes off the slack of every path between the two
domains, which is not reported apart from the others.

Clock insertion
~~~~~~~~~~~~~~~

The insertion delay is the rise arrival from the clock pin to the clock pins
of the registers and SRAMs, without derates. ``make clock-insertion
CLOCK_DB=...`` reports it, one corner a session (``flow/clock_insertion.tcl``).
The figures below are from run 16's final database with its extracted
parasitics (``final.spef``).

=======  ======  ========  ======  =========  =========  =========
clock    corner  sinks     pins    min (ps)   mean (ps)  max (ps)
=======  ======  ========  ======  =========  =========  =========
clk      SS      register  16,297  441.6      490.9      661.3
clk      SS      SRAM      9       421.6      530.4      559.1
cfg_clk  SS      register  1,143   483.7      513.8      571.6
clk      FF      register  16,297  257.0      289.3      390.8
clk      FF      SRAM      9       240.6      310.3      326.9
cfg_clk  FF      register  1,143   275.8      295.5      333.6
=======  ======  ========  ======  =========  =========  =========

The spread within a clock is mostly the gated trees. The 13 root clock gates
sit together near the middle of the die and each drives its own tree, and
the registers on port paths are held within 44.4 ps of the ``clk`` mean. The
port budgets count from the mean.

Resets
------

Each domain has its own synchronous, active-low reset: ``rst_n`` on ``clk``
and ``cfg_rst_n`` on ``cfg_clk``. No flop has an asynchronous reset, so both
clocks must run while a reset is asserted. ``rst_n`` feeds two registers, the
core's reset register and the enable register of the root clock gates, and
``cfg_rst_n`` feeds the register file's reset register. The logic enters reset
one cycle after the pin falls and leaves it one cycle after the pin rises. A
reset held for one cycle of its own clock reaches every unit, since the enable
register takes ``rst_n`` in the same cycle as the core's reset register and
opens every root clock gate.

=============  ==================================================================
reset alone    effect
=============  ==================================================================
``rst_n``      Empties the emission queue, the threads, the lanes, the sums and
               the output queue, makes ingress unaligned and clears the core's
               counters and errors. The register file, the weights and the
               ring contents are kept. While it is asserted ``s_echo_tready``
               and ``m_bf_tvalid`` are low, the AXI4-Lite write channels are
               not ready from the edge given in the specification (section
               Resets), and register reads go on.
``cfg_rst_n``  Returns every register to its reset value and ends any AXI4-Lite
               transfer without a response. While it is asserted every
               AXI4-Lite ready and valid output is low. Running lines finish
               with the descriptors they copied, but their remaining samples
               are not defined. No new line starts, since ``THREAD_EN`` is
               clear.
=============  ==================================================================

No order between the two is required. At power-up both should be asserted
together with both clocks running and released in either order. Software
can program the block once both are released, because weight writes need
the core out of reset.

Scan
----

Every flop is a scan flop on ``scan_en``, and the flops form 16 chains of
1,089 to 1,090 flops (17,439 in all, run 15's stitching), ``scan_in[i]`` to ``scan_out[i]`` for chain
``i``. The chain cell has only an inverted output, so a chain inverts at
every flop, and a bit shifted in appears at ``scan_out`` after as many
``clk`` edges as the chain has flops, inverted when that number is odd. One
lockup latch (``DLLx1_ASAP7_75t_R``) stands where a chain passes between
``clk`` and ``cfg_clk`` flops. ``scan_chains.rpt`` in the flow folder gives
each chain's length, ends and polarity.

In shift the tester drives ``clk`` and ``cfg_clk`` in phase at 200 MHz with
``scan_en`` high, which opens every clock gate. This is the ``shift`` mode
(``constraints/shift.sdc``), in which every port has 40% of the 5 ns period.
In the functional mode (``constraints/func.sdc``) ``scan_en`` must be held
low.

Supplies and static drop
------------------------

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 0.6 um wide, one of
each net every 2.7 um across the whole core, ``VSS`` first at 0.675 um into
the core and ``VDD`` half a pitch later. The top connects its own grid to
them from above. Under them, M8 straps of 0.36 um at the same pitch run
parallel to the cell rails, each centred on a rail of its own net and joined
to M9 by cut arrays where they cross. M3 to M7 carry no supply wiring, apart
from the via stacks from the rails and the SRAM pins to M9.

The supply is 0.7 V, and static drop is held to 3% per rail (21 mV). At run
16's sign-off the block's own worst static drop was 0.80% (5.6 mV), with
the M9 straps taken as ideal supplies and the 9,285 M8-M9 stack cuts under
the strap arrays left out of the analysis. The top therefore has about
2.2% (15 mV) for its own grid down to the M9 straps.

Power
~~~~~

Power at TT (0.7 V, 25 C) on run 16's final database with its extracted
parasitics, from the bench's activity (``make own_idle_power``). The
sustained figure is the workload run, and idle is the wake run's window with
the clocks running, no ingress and every thread parked. The SRAM figures come
from the SRAM's typical Liberty view and are estimates.

==========  ===============  ======  =======
case        standard cells   SRAMs   total
==========  ===============  ======  =======
workload    33.070 mW        8.030   41.100
idle        1.080 mW         1.160   2.240
==========  ===============  ======  =======

Idle standard-cell power is 3.3% of the workload's (at most 15%). Sign-off's
own power figure, 59.3 mW, takes each SRAM as 2 mW.

Keep-outs and halos
-------------------

The die is 262.116 by 165.24 um, the core 257.796 by 160.92 um inside a
2.16 um margin. The block uses M1 to M9, with signals on M2 to M7 and
supply straps on M8 and M9 across the core, so the top cannot route over it. Inside, the rows are cut 1.08 um around
each SRAM, and the core grid is kept 1.0 um from each SRAM. Neither
reaches the block's edge, so the top needs no halo of the block's making
beyond its own spacing rules to the die edge and to the M4 and M5 pins.

Views
-----

=============================  ===============================================
view                           content
=============================  ===============================================
GDS (``final.gds``)            the layout, standard cells streamed from the
                               PDK's GDS; ``fakeram_256x64`` has no layout in
                               the platform and stays an empty black box
abstract LEF                   pins and obstructions, occupied layers bloated
Liberty, SS and FF             timing models, one session a corner with only
                               that corner's cells loaded, propagated clocks
                               on the extracted parasitics
netlist                        Verilog without the physical-only cells
SPEF                           extraction of the final database
SDC                            the constraints of the mode the views are made
                               in (``func`` by default); ``shift`` is made
                               with ``SDC=constraints/shift.sdc``
=============================  ===============================================

``make views`` writes them from the final database, and ``make gds`` writes
the GDS. The SRAM has a typical view only, which every corner uses with
derates of 0.90 and 1.10, so the SRAM arcs in the SS and FF models are
estimates.

Estimates
---------

The following figures in this document are estimates or will change:

- the static drop, with the M8-M9 stack cuts under the strap arrays left
  out and the M9 straps as ideal supplies;
- every SRAM arc in the timing models, from a typical view derated at each
  corner.
