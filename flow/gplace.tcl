set_thread_count 4
source [file join [file dirname [info script]] liberty.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/pdn.odb
set block [ord::get_db_block]
set_dont_use $dont_use
source [file join [file dirname [info script]] rc.tcl]

# signals on M2 to M7, M8 and M9 kept for the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# constraints
# A constraint whose object list matches nothing stops the stage, and so does
# any endpoint that check_setup finds unconstrained or unclocked.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|matched nothing|no valid objects).*$} $sdc_log]
if {[llength $misses] > 0} {
  error "[llength $misses] constraints match nothing:\n[join $misses \n]"
}
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  error "check_setup is not clean"
}

# lane slices before global placement
source [file join [file dirname [info script]] slice_place.tcl]

# root clock gates in the middle of the ring
# The unit and lane gates take their clock near the root and their enable from
# gate_open_reg, whose clock comes at the end of the tree. Placed as one group
# in the channel between the two pairs of bank columns, below the middle
# channel, the enable wire stays a few microns long wherever the units lie,
# and the gated trees start from the middle of the die.
set dbu [$block getDbUnitsPerMicron]
set root_gates {}
set bank_boxes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_gate_[a-z]+|gen_lane\[[0-9]+\]\.u_gate_lane)\.u_icg$} $name]} {
    lappend root_gates $inst
  } elseif {[string match *u_echo_ram* $name] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gate_register [$block findInst u_clock_ctl.gate_open_reg]
if {[llength $root_gates] != 13 || $gate_register eq "NULL" || [llength $bank_boxes] != 8} {
  error "expected 13 root clock gates, u_clock_ctl.gate_open_reg and 8 banks, found [llength $root_gates] gates and [llength $bank_boxes] banks"
}
set columns [lsort -integer -unique [lmap box $bank_boxes {lindex $box 0}]]
set gap_x0 0
set bank_y0 [lindex $bank_boxes 0 1]
set bank_y1 [lindex $bank_boxes 0 3]
foreach box $bank_boxes {
  if {[lindex $box 0] == [lindex $columns 1]} {
    set gap_x0 [expr {max($gap_x0, [lindex $box 2])}]
  }
  if {[lindex $box 1] < $bank_y0} {
    set bank_y0 [lindex $box 1]
    set bank_y1 [lindex $box 3]
  }
}
set gap_x1 [lindex $columns 2]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set group_x [expr {$gap_x0 + 2 * $dbu}]
set group_x [expr {[$core xMin] + $site_width * (($group_x - [$core xMin]) / $site_width)}]
set group_width [expr {$gap_x1 - $gap_x0 - 4 * $dbu}]
set group_y [expr {($bank_y0 + $bank_y1) / 2}]
set group_y [expr {[$core yMin] + $row_height * (($group_y - [$core yMin]) / $row_height)}]
set column 0
set level 0
foreach inst [concat [list $gate_register] $root_gates] {
  set width [[$inst getMaster] getWidth]
  if {$column + $width > $group_width} {
    set column 0
    incr level
  }
  $inst setLocation [expr {$group_x + $column}] [expr {$group_y + $level * $row_height}]
  $inst setPlacementStatus PLACED
  set column [expr {$column + $width + 2 * $site_width}]
}
puts [format "gplace: %d root clock gates and gate_open_reg placed at %.2f %.2f um" \
  [llength $root_gates] [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]]

# transmit unit region
# Unfenced, the placer put the transmit unit in two parts about 150 um apart
# (south-west and south-east), cutting its pipeline between the bound operand
# and its squarer and between the phase and the corner sums; run 18's worst
# setup paths and hold misses at global route lay on those cuts. In run 19,
# a region below the southern banks put the thread unit's set-up logic on
# both of its sides (-78.5 ps at placement), and one in the south-east corner
# pushed the thread unit into the south-west corner, across the weight SRAM
# from the rest of it: thread clock leaves and floor paths crossed the SRAM
# (-94.0 ps at global route). The unit now fills the south-west corner, west
# of the weight SRAM and below the lowest west lane band, and the thread unit
# keeps the south-east. The corner holds the unit at a higher density than a
# lane band's 55%.
set tx_cells {}
set tx_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_tx_delay.*} [string map {\\ {}} [$inst getName]]]} {
    lappend tx_cells $inst
    set master [$inst getMaster]
    set tx_area [expr {$tx_area + [$master getWidth] * double([$master getHeight])}]
  }
}
if {[llength $tx_cells] == 0} {
  error "gplace: no cells of u_tx_delay"
}
set die [$block getDieArea]
set weight_box [[$block findInst u_apod.u_ram] getBBox]
set tx_y1 [$core yMax]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  if {[string match lane* [$region getName]] && [$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
    set tx_y1 [expr {min($tx_y1, [$box yMin])}]
  }
}
set tx_x0 [$core xMin]
set tx_y0 [$core yMin]
set tx_x1 [expr {[$weight_box xMin] - 2 * $dbu}]
set tx_x1 [expr {$tx_x0 + $site_width * (($tx_x1 - $tx_x0) / $site_width)}]
set tx_y1 [expr {$tx_y1 - 2 * $dbu}]
set tx_y1 [expr {$tx_y0 + $row_height * (($tx_y1 - $tx_y0) / $row_height)}]
if {$tx_area / (double($tx_x1 - $tx_x0) * ($tx_y1 - $tx_y0)) > 0.68} {
  error "gplace: the transmit unit would fill more than 68% of the south-west corner"
}
set tx_region [odb::dbRegion_create $block tx]
odb::dbBox_create $tx_region $tx_x0 $tx_y0 $tx_x1 $tx_y1
set tx_group [odb::dbGroup_create $tx_region tx]
foreach inst $tx_cells {
  $tx_group addInst $inst
}
puts [format "gplace: transmit unit region %.2f %.2f %.2f %.2f um, %d cells, density %.2f" \
  [expr {$tx_x0 / double($dbu)}] [expr {$tx_y0 / double($dbu)}] \
  [expr {$tx_x1 / double($dbu)}] [expr {$tx_y1 / double($dbu)}] [llength $tx_cells] \
  [expr {$tx_area / (double($tx_x1 - $tx_x0) * ($tx_y1 - $tx_y0))}]]

# global placement
# Slice registers are held where they stand while the placer spreads the rest,
# then freed, so that legalization and sizing may move them by a few sites.
set slice_flops {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend slice_flops $inst
    $inst setPlacementStatus FIRM
  }
}
# A free site either side of each cell in global placement leaves the router
# room at the cells' M1 pins: run 11's first routing pass left 28,399
# violations, most of them M2 end-of-line rules at pins. The detailed placer's
# own padding crashes on the lane bands' groups (DPL checkPadding).
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
foreach inst $slice_flops {
  $inst setPlacementStatus PLACED
}
write_db $flow_dir/gplace.odb
