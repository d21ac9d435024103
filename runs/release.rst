Release 1.0: one make signoff from a clean checkout
====================================================

The release run is ``make signoff FLOW_DIR=build/release
SIGNOFF_ARGS=--record`` on a fresh clone of commit bb29592, with ``build``
linked to an empty folder. It ran without interruption from synthesis to
the sign-off report, on the frozen RTL of commit 4601a0c, ``ROUTE_THREADS``
12, ``GROUTE_ROUNDS`` 2 and the detailed router running to its own end.
No stage file changed between commit e4380c3, on which run 16's ECO, fill,
final and GDS stages ran, and bb29592.

Repeat of run 16
----------------

Every stage repeated run 16 exactly. Synthesis wrote the same netlist, the
tree and global-route reports are equal, and the detailed router went
through the same counts (28,011, 2,846, 1,646, 37, 1, 1, 0). The ECO
printed run 16's lines, round by round:

.. code-block:: text

   eco: before, setup -14.8 ps, hold 1.2 ps, 0 slew and 0 capacitance misses (extracted)
   eco: 7 cells added, 0 resized, 0 moved, 0 removed, 39 threshold swaps
   eco: second round, before, setup -11.7 ps, hold -13.4 ps, 0 slew and 0 capacitance misses (extracted)
   eco: 54 cells added, 0 resized, 0 moved, 0 removed, 27 threshold swaps

The final database's DEF and netlist are byte for byte run 16's. The SPEF
differs in its date line only, and the GDS in the dates of its library and
structure records only (the records were compared with their dates
masked). The hand-off LEF and both Liberty models equal the committed
views, so sign-off's rebuilt check compares like with like.

.. code-block:: text

   stage                         ended (UTC)   time
   synthesis to placement        01:06:44      23 min
   scan stitch, tree             01:24:18      18 min
   global route, two rounds      01:44:56      21 min
   detailed route                03:29:24      104 min (6,267 s, 41.5 GB)
   ECO, two router passes        04:42:57      74 min
   fill, final, GDS              04:48:12      5 min
   hand-off views, sign-off      05:27:36      39 min

The run started at 00:43:40 (UTC) and took 4 hours 44 minutes, the
detailed router on 12 threads. The detailed route and the ECO took 104 and
74 minutes, against run 16's 133 and 87, for the same work.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS grumium_bf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every item of every check reads as in run 16's sign-off, apart from the
paths of its reports and the lock check. The clone had no copy of the
specification's lock beside it, so the lock check had nothing to compare
and gave N/A. The limits file is the same in the working copy, where
``signoff run signoff/grumium_bf.toml --only lock`` passes (2 of 2 items),
and the goals check of the release run held the die to its locked goal.
``runs/signoff.csv`` from the release run equals the one recorded from
run 16.

.. code-block:: text

   figure                       release run
   setup, SS, func              +4.5 ps (71,984 timed endpoints)
   hold, FF                     +4.5 ps
   clock-pin slew, TT           47.8 ps at most (limit 60)
   port skew                    60.3 ps cfg_clk (limit 88.9), 37.1 ps clk (limit 44.4)
   static drop                  0.80% VDD (5.6 mV), 0.61% VSS (limit 3%)
   power                        59.3 mW (each SRAM taken as 2 mW)
   cells                        99,563 placed, 15,225 um2
   wire                         708 mm, 0 router violations, 0 shorts

The own checks and the view test passed on the release database:

.. code-block:: text

   XPROP build/release/final.odb PASS: 8 control outputs known in all 637 cycles after reset
   PASS  slices: 3024 registers in 6 lanes, each inside its band and ordered by bit
   SLVT PASS build/release/final.odb: 1.67% of 99563 cells (at most 25%)
   IDLE_POWER PASS: idle 1.080 mW is 3.3% of the workload's 33.070 mW, standard cells at TT (at most 15%)
   UTILIZATION: 51.9% of the core on build/release/final.odb (48% at the floorplan)
   VIEWS PASS build/release/handoff

Sign-off's drc ran on 92 of the die's 459 windows (its default draw), and
its rtl check rests 797 of 55,326 compare points on random simulation, as
in run 16. The layout pictures of run 16 (``run16_place.png``,
``run16_gds.png``, ``run16_floorplan.png``) show the release database too,
since its DEF and GDS are run 16's.
