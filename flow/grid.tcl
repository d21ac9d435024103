# Supply strap pattern on M8 and M9, shared by the floorplan, which puts the
# SRAM ring's channels under straps of both nets, and by the grid.
# Each net has a strap every strap_pitch um, the first centred strap_offset um
# into the core and the other net's half a pitch later. At 10.8 um with 1.0 um
# straps the flow's own drop estimate read 6.7% worst on VDD; at 2.7 um with
# 0.6 um straps it read 2.1% (same placement, FF, default activity), and a
# 40 um routing window showed no more violations against the grid.
set strap_width 0.6
set strap_pitch 2.7
set strap_offset 0.675
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
