set spoil $::env(SPOIL)
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# the instance that drives a net
proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc lane_bands {} {
  global block
  set boxes {}
  foreach region [$block getRegions] {
    if {[string match lane* [$region getName]]} {
      lappend boxes {*}[$region getBoundaries]
    }
  }
  return $boxes
}

proc in_band {x y} {
  foreach box [lane_bands] {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc slice_buses {} {
  global block
  set buses {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^(gen_lane\[\d+\]\.u_lane\.slice_.*)\[(\d+)\](\$.*)?$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $inst]
    }
  }
  return $buses
}

proc monotonic {values} {
  set rising 1
  set falling 1
  foreach one [lrange $values 0 end-1] two [lrange $values 1 end] {
    if {$two < $one} { set rising 0 }
    if {$two > $one} { set falling 0 }
  }
  return [expr {$rising || $falling}]
}

switch $spoil {
  pin {
    # an echo input moved to the east edge
    set bterm [$block findBTerm s_echo_tvalid]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    place_pin -pin_name s_echo_tvalid -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] $y] -pin_size {0.024 0.024} -force_to_die_boundary
    puts "spoiled: s_echo_tvalid moved to the east edge"
  }
  macro {
    # one echo bank turned to face away from its channel
    set banks {}
    foreach inst [$block getInsts] {
      if {[string match *u_echo_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lappend banks [list [plain [$inst getName]] $inst]
      }
    }
    set inst [lindex [lsort -index 0 $banks] 0 1]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set turned [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $turned
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
    $inst setPlacementStatus $status
    puts "spoiled: [plain [$inst getName]] turned to $turned"
  }
  slice_out {
    # one slice register moved out of every lane band
    set bus [lindex [dict keys [slice_buses]] 0]
    set inst [lindex [dict get [slice_buses] $bus] 0 1]
    set core [$block getCoreArea]
    set spot ""
    foreach fx {0.02 0.5 0.98} {
      foreach fy {0.02 0.5 0.98} {
        set x [expr {round([$core xMin] + $fx * [$core dx])}]
        set y [expr {round([$core yMin] + $fy * [$core dy])}]
        if {$spot eq "" && ![in_band $x $y]} {
          set spot [list $x $y]
        }
      }
    }
    if {$spot eq ""} {
      puts "no place outside the lane bands"
      exit 1
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$spot
    $inst setPlacementStatus $status
    puts "spoiled: [plain [$inst getName]] moved to [expr {double([lindex $spot 0]) / $dbu}], [expr {double([lindex $spot 1]) / $dbu}]"
  }
  slice_swap {
    # two bits of one bus swapped
    set done 0
    dict for {bus bits} [slice_buses] {
      regexp {^gen_lane\[(\d+)\]} $bus -> lane
      set across y
      set region [$block findRegion lane$lane]
      if {$region ne "NULL"} {
        set band [lindex [$region getBoundaries] 0]
        set across [expr {[$band getDX] >= [$band getDY] ? "y" : "x"}]
      }
      set bits [lsort -integer -index 0 $bits]
      set ys {}
      foreach pair $bits {
        set box [[lindex $pair 1] getBBox]
        lappend ys [expr {$across eq "y" ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
      }
      for {set index 0} {!$done && $index < [llength $bits] - 1} {incr index} {
        set swapped [lreplace $ys $index [expr {$index + 1}] [lindex $ys [expr {$index + 1}]] [lindex $ys $index]]
        if {![monotonic $swapped]} {
          set one [lindex $bits $index 1]
          set two [lindex $bits [expr {$index + 1}] 1]
          set statuses [list [$one getPlacementStatus] [$two getPlacementStatus]]
          $one setPlacementStatus PLACED
          $two setPlacementStatus PLACED
          set first [$one getLocation]
          set first_orient [$one getOrient]
          $one setLocation {*}[$two getLocation]
          $one setOrient [$two getOrient]
          $two setLocation {*}$first
          $two setOrient $first_orient
          $one setPlacementStatus [lindex $statuses 0]
          $two setPlacementStatus [lindex $statuses 1]
          puts "spoiled: $bus bits [lindex $bits $index 0] and [lindex $bits [expr {$index + 1}] 0] swapped"
          set done 1
        }
      }
      if {$done} break
    }
    if {!$done} {
      puts "no bus whose bits can be put out of order"
      exit 1
    }
  }
  grow {
    # a netlist grown by a sixth of its cell area, as unconnected scan flops
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
    set flop_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set m [$inst getMaster]
      if {![$m isBlock]} {
        set cell_area [expr {$cell_area + double([$m getWidth]) * [$m getHeight] / ($dbu * $dbu)}]
      }
    }
    set count [expr {int(ceil($cell_area / 6.0 / $flop_area))}]
    for {set i 0} {$i < $count} {incr i} {
      odb::dbInst_create $block $master spoil_grow_$i
    }
    puts [format "spoiled: %d flops added, %.0f um2 on %.0f um2 of cells" $count [expr {$count * $flop_area}] $cell_area]
  }
  chain_break {
    # the first flop of chain 5 shifts its own output again
    set net [$block findNet scan_chain_5_in]
    set link ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set link $iterm
        }
      }
    }
    if {$link eq ""} {
      puts "no scan input on scan_chain_5_in"
      exit 1
    }
    set inst [$link getInst]
    $link disconnect
    $link connect [[$inst findITerm QN] getNet]
    puts "spoiled: [plain [$inst getName]] shifts its own QN, chain 5 broken"
  }
  chain_long {
    # The last two flops of chain 0 move to the end of chain 1. Two are
    # moved, so that the spread exceeds one flop whichever chain was longer.
    set short_buffer [driver [[$block findBTerm {scan_out[0]}] getNet]]
    set long_buffer [driver [[$block findBTerm {scan_out[1]}] getNet]]
    set moved_last [driver [[$short_buffer findITerm A] getNet]]
    set moved_first [driver [[$moved_last findITerm SI] getNet]]
    if {![string match SDF* [[$moved_first getMaster] getName]]} {
      puts "chain 0 does not end in two flops"
      exit 1
    }

    set link [[$moved_first findITerm SI] getNet]
    set tail [[$long_buffer findITerm A] getNet]
    [$short_buffer findITerm A] disconnect
    [$short_buffer findITerm A] connect $link
    [$moved_first findITerm SI] disconnect
    [$moved_first findITerm SI] connect $tail
    [$long_buffer findITerm A] disconnect
    [$long_buffer findITerm A] connect [[$moved_last findITerm QN] getNet]
    puts "spoiled: [plain [$moved_first getName]] and [plain [$moved_last getName]] moved from the end of chain 0 to the end of chain 1"
  }
  default {
    puts "unknown spoil $spoil"
    exit 1
  }
}
write_db $::env(SPOIL_OUT)
