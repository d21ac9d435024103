Supply stack pad trial: M6 landing pads against the detailed router
===================================================================

Run 9's detailed router left 8,186 M6 spacing violations after its first
iteration (of 37,644) and 3,322 after its second (of 7,397), nearly all
of them signal wires beside the M6 pads of the one-cut stacks that join the
rails to the M9 straps. This trial measures a grid whose M6 pads are one
M6 wire wide and stand on M6 tracks, on run 9's own placement and global
routing, by the router's first iteration.

The pads as run 9 drew them
---------------------------

Read from the power grid database (``build/flow/pdn.odb``): the generated
M5-M6 via ``via5_6_24_32_1_1_120_120`` has an M6 box of 0.046 x 0.054 um,
its 0.024 x 0.032 um cut enclosed by 0.011 um on every side, where the
kit's own VIA56 encloses the cut along M6 only (0.046 x 0.032 um). Over the
M6 boxes of the M5-M6 and M6-M7 vias of each stack pdngen then lays a patch
for M6's minimum area, a 0.054 um square (23,283 of them on VDD). M6 wires
are 0.032 um wide on a 0.064 um pitch, and the pads sit on the rail rows,
whose centres fall anywhere between two M6 tracks: on VDD, between 1,335
and 1,485 pads at each even offset from -30 to +30 nm of the nearest track
(``flow/pad_report.tcl`` on run 9's power grid database):

.. code-block:: text

   pad report: build/flow/pdn.odb, VDD's M6 shapes (dbu 1000) by height and offset from the nearest M6 track
       1335  via height 32 offset -2
       1482  via height 32 offset -6
       ...
       1335  via height 54 offset -2
       1482  via height 54 offset -6
       ...
       1335  wire 54x54 offset -2
       1482  wire 54x54 offset -6
       ...

The trial grid
--------------

``flow/grid.tcl`` (commit of this record) builds the same grid with two
changes:

- the rail stacks stand on M6 tracks (``add_pdn_connect ... -ongrid M6``):
  pdngen moves the M5-M6 and M6-M7 cuts to the nearest M6 track and joins
  them to the rail with a short M5 jog;
- ``slim_m6_pads`` replaces each generated M5-M6 via whose M6 box is taller
  than one M6 wire by a copy with a one-wire M6 box (0.046 x 0.032 um, the
  kit's VIA56 shape on M6), and each square M6 patch by a pad one wire wide
  and long enough for the minimum area (0.070 x 0.032 um, 0.00224 um2
  against 0.0021875).

On the trial database the same report reads:

.. code-block:: text

      46344  via height 32 offset 0
       2860  via height 32 offset 8
       2860  via height 32 offset 16
        660  via height 32 offset 32
      23172  wire 70x32 offset 0
        110  wire 70x32 offset 8
        110  wire 70x32 offset 16

The boxes off the track are at the SRAM stacks' fixed heights (offsets 8,
16 and 32 nm, as on run 9's grid), which ``-ongrid`` does not move. The
script printed ``grid: 52980 M5-M6 vias one M6 wire wide (1 via
definitions), 46930 M6 patches made 0.07 um pads`` (both nets), and the
grid checks connected on both nets (``check_power_grid``). The trial database
had the SRAM stacks with five cuts; the commit also takes them to four (see
``run9.rst``, M7.W.3), which this trial did not include.

``make grid-trial`` does the same as was done here: ``flow/regrid.tcl``
takes the supply wiring off run 9's globally routed database and builds the
grid again, cells and guides unchanged, and ``flow/route.tcl`` runs with
``ROUTE_ITERS=0`` (one iteration). Here it ran on 11 threads, beside the
other jobs of the session.

Result
------

.. code-block:: text

   after the first iteration    violations   M6 spacing   M6 short   elapsed
   run 9 (12 threads)           37,644        8,186        672       71.5 min
   trial (11 threads)           29,197          476        166       53.6 min

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    477      0    382      0     79      0     20      0
   EOL                  0   1083      0    124      0    350      0     54      0     34      0     10
   Metal Spacing      195    501      0    312      0   1170      0    426      0    476      0     50
   Recheck             11   4726      0   3317      0   1012      0    191      0     76      0      1
   Short                0   1234     23    447     32    765     46    238      7    166      2     21
   eolKeepOut           0   7923      0    569      0   1925      0    299      0    403      0     20

M6 spacing fell from 8,186 to 476, and the first iteration took a quarter
less time. The other layers are as in run 9 to within a few percent: M2
(about 15,500, mostly end-of-line keep-out and rechecks at the cells' pins)
and M3 and M4 (about 4,800 and 5,200) now make up most of what is left.
``flow/drc_summary.py`` on the trial's report counts 28,058 markers, 2,855
of them against a supply net (M4 end-of-line 506, M4 spacing 472, M6
spacing 375, M6 end-of-line 292, M4 short 290). The M4 pads of the stacks
(the kit's VIA34 and VIA45, 0.084 x 0.024 um patches) stand on the rail
rows off the M4 tracks; a second trial puts them on M4 tracks as well.
