set_thread_count 4
source [file join [file dirname [info script]] liberty.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] bands.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc $::env(SDC)

# The platform estimates clock wires at 51 ohm/um, where the tree runs on M5
# at 19.
set_wire_rc -clock -layer M5

# port buffers, so that the block's ports see one known cell each
# The buffers start on the die edge, outside the core. Each is moved to the
# nearest point of the core first, so that one in a lane band joins the band.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
buffer_ports -inputs -outputs
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
}
# root gates at x5
# Each root gate drives one wire from the group in the middle of the die to
# the root of its own tree, which the tree builder puts at the middle of the
# gate's sinks and does not buffer. Held at ICGx1 in the group, those wires
# ran up to 137 um and 12 pins saw over 320 ps of slew at SS on the tree
# database of commit 8ea35d2; as ICGx5 (0.22 um wider) the same wires read
# 131 ps at most. The gates are sized before the tree is built, so that the
# tree balances the delays they have.
set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_gate_[a-z]+|gen_lane\[[0-9]+\]\.u_gate_lane)\.u_icg$} [string map {\\ {}} [$inst getName]]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 13} {
  error "expected 13 root clock gates, found [llength $root_gates]"
}
foreach inst $root_gates {
  if {![regsub {^ICGx[0-9p]+(DC)?_} [[$inst getMaster] getName] ICGx5_ strong]} {
    error "root clock gate [$inst getName] is a [[$inst getMaster] getName]"
  }
  $inst swapMaster [[ord::get_db] findMaster $strong]
}
join_bands $block ports
detailed_placement

# root gates stay in their group
# The tree builder moves each clock gate to the middle of its sinks, which
# takes the root gates away from gate_open_reg and stretches their enable
# across the die, as in run 12.
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
}

# clock trees
# Leaf clusters are held to 40 um across. Clock wires are not buffered for
# length across the whole tree after it is built, because that delays
# balanced trunks: in run 11 it put 56 of 141 port registers more than 5% of
# the period from the clk mean.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_max_diameter 40 -repair_clock_nets -dont_use_dummy_load

foreach inst $root_gates {
  $inst setPlacementStatus PLACED
}

# weight sram clock gate
# The gate drives the SRAM's clock pin alone, a net the tree builder leaves
# as it is (CTS-0041). Wherever placement left it, an ICGx1 gave that pin
# 178.6 ps of slew at TT on the estimate. It goes beside the pin at x4.
set weight_gate [$block findInst u_apod.u_gate.u_icg]
set weight_clock [[$block findInst u_apod.u_ram] findITerm clk]
regsub {^ICGx1_} [[$weight_gate getMaster] getName] ICGx4_ strong
$weight_gate swapMaster [[ord::get_db] findMaster $strong]
lassign [$weight_clock getAvgXY] found pin_x pin_y
set sram_box [[$block findInst u_apod.u_ram] getBBox]
set gate_x [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? [$sram_box xMax] + 2 * $dbu : [$sram_box xMin] - 2 * $dbu - [[$weight_gate getMaster] getWidth]}]
$weight_gate setLocation $gate_x $pin_y

set_propagated_clock [all_clocks]
join_bands $block cts
detailed_placement
estimate_parasitics -placement

# cfg_clk against clk
# cfg_clk has far fewer registers and no unit gates, so its tree is shorter.
# A chain of buffers at its root delays it until its mean arrival is within
# 5 ps of clk's at the slow corner. The buffers so far give the delay of one.
set ::clock_tree_built 1
set tolerance 5.0
set balance_buffers 0
set step 1
set per_buffer 0.0
lassign [[$block findBTerm cfg_clk] getFirstPinLocation] found cfg_x cfg_y
for {set round 0} {$round < 8} {incr round} {
  set offset [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
  puts [format "cts: cfg_clk arrives %.1f ps ahead of clk at slow, %d buffers" $offset $balance_buffers]
  if {$round == 0} {
    set first_offset $offset
  } else {
    set per_buffer [expr {($first_offset - $offset) / $balance_buffers}]
  }
  if {$offset <= $tolerance} {
    break
  }
  if {$per_buffer > 0} {
    set step [expr {max(1, round($offset / $per_buffer))}]
  }
  for {set count 0} {$count < $step} {incr count} {
    set root_net [[$block findBTerm cfg_clk] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] \
      -location [list [expr {$cfg_x / double($dbu)}] [expr {$cfg_y / double($dbu) + 2.0}]] \
      -buffer_name cfg_clk_delay_$balance_buffers -net_name cfg_clk_delay_$balance_buffers
    incr balance_buffers
  }
  estimate_parasitics -placement
}
if {abs($offset) > 4 * $tolerance} {
  error [format "cfg_clk stays %.1f ps off clk after %d buffers" $offset $balance_buffers]
}
join_bands $block cts
detailed_placement

# long leaf nets
# The builder leaves some leaf nets of gated trees up to 120 um long (lane
# gates, u_adder_tree, u_tx_delay), whose clock pins then exceed 60 ps of
# slew at TT. Only nets that drive clock pins of registers and SRAMs alone
# are split, so the trunks keep their balance.
set leaf_reach 40.0
set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^(SDF|DFF|DHL|DLL|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
      set reach -1
      break
    }
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach > $leaf_reach * $dbu} {
    lappend long_leaves $net
  }
}

# A long leaf driven by a buffer is split beside itself: a second buffer on
# the same parent net takes the sinks of one half, cut across the leaf's
# longer side, and each half's buffer stands at its sinks' centre, so that no
# sink gets a level more than its neighbours. In run 18 the repair in series
# left 740 register pins behind 132 buffers, up to 111 ps later than any other
# pin. Halves that still reach too far are split again; a leaf whose driver
# is no buffer is repaired in series as before.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}
proc leaf_reach_of {driver sinks} {
  lassign [$driver getAvgXY] found dx dy
  set reach 0
  foreach sink $sinks {
    set reach [expr {max($reach, abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy))}]
  }
  return $reach
}
proc place_at_centre {inst sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  set n [llength $sinks]
  $inst setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
  $inst setPlacementStatus PLACED
}
set leaf_splits 0
set leaf_series 0
set pending $long_leaves
for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
  set next {}
  foreach net $pending {
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      if {$pass == 0} {
        rsz::repair_net_cmd [sta::find_net [$net getName]] [sta::distance_ui_sta 45] 0 0
        incr leaf_series
      }
      continue
    }
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]
    set parent [[$driver_inst findITerm A] getNet]
    set leaf_net [odb::dbNet_create $block leaf_split_net_$leaf_splits]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] leaf_split_$leaf_splits]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    foreach sink $second {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    place_at_centre $buffer $second
    place_at_centre $driver_inst $first
    incr leaf_splits
    foreach {part inst} [list $net $driver_inst $leaf_net $buffer] {
      if {[leaf_reach_of [$inst findITerm Y] [leaf_sinks $part]] > $leaf_reach * $dbu} {
        lappend next $part
      }
    }
  }
  set pending $next
  join_bands $block cts
  detailed_placement
}
puts "cts: long leaves split beside themselves $leaf_splits times, $leaf_series repaired in series, [llength $pending] still over $leaf_reach um"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# late port registers
# Registers on port paths must be clocked within 44.4 ps of the clk mean. One
# that arrives more than 35 ps late at either corner is moved up the tree,
# onto a new leaf buffer on the first net above it where the clock plus the
# delay of its old leaf comes no more than 15 ps after the mean. OpenSTA gives
# a moved pin no clock arrival until the clocks are defined again, so the
# moves go in rounds.
proc clk_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# clock arrival of a pin after the clk mean, the later of the two corners
proc clk_lateness {pin {extra {0.0 0.0}}} {
  global clk_means
  set lateness ""
  foreach corner {slow fast} offset $extra {
    set arrival [clk_arrival $pin $corner]
    if {$arrival eq ""} {
      return ""
    }
    set late [expr {$arrival + $offset - [dict get $clk_means $corner]}]
    if {$lateness eq "" || $late > $lateness} {
      set lateness $late
    }
  }
  return $lateness
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|cfg_clk|scan_en|scan_in.*|scan_out.*|rst_n|cfg_rst_n)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set frontier [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {!($forward ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} {
          if {[regexp {^(SDF|DFF)} $master]} {
            lappend port_registers [$inst getName]
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : ([$other isInputSignal] && ![$other isClocked]))} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
set port_registers [lsort -unique $port_registers]
set leaf_count 0
for {set round 0} {$round < 3} {incr round} {
  set clk_means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  set moves {}
  foreach name $port_registers {
    set lateness [clk_lateness $name/CLK]
    if {$lateness eq "" || $lateness <= 35.0} {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set leaf_delay {}
    for {set level 0} {$level < 6} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input "[[$driver getInst] getName]/A"
      set net [[[$driver getInst] findITerm A] getNet]
      if {[clk_arrival $input slow] eq ""} {
        break
      }
      if {$leaf_delay eq ""} {
        foreach corner {slow fast} {
          lappend leaf_delay [expr {[clk_arrival $name/CLK $corner] - [clk_arrival $input $corner]}]
        }
      }
      set above [clk_lateness $input $leaf_delay]
      if {$above <= 15.0} {
        lappend moves $name $net
        puts [format "cts: port register %s at %+.1f ps moves to %s at %+.1f ps" $name \
          $lateness [$net getName] $above]
        break
      }
    }
  }
  if {[llength $moves] == 0} {
    break
  }

  # the registers moved onto one net get leaf buffers of their own there, one
  # for every 24 registers in x order, so that the net above does not take
  # their wire and pins
  set groups [dict create]
  foreach {name net} $moves {
    lassign [[$block findInst $name] getLocation] x y
    dict lappend groups [$net getName] [list $name $x]
  }
  set leaves {}
  dict for {net_name entries} $groups {
    set entries [lsort -integer -index 1 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first 24} {
      lappend leaves $net_name [lmap entry [lrange $entries $first [expr {$first + 23}]] {lindex $entry 0}]
    }
  }
  foreach {net_name names} $leaves {
    # net and buffer are named apart: a Verilog module cannot hold a net and
    # a cell of one name (run 14's netlist, see the final stage)
    set leaf_net [odb::dbNet_create $block port_leaf_net_$leaf_count]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] port_leaf_$leaf_count]
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $leaf_net
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
      set inst [$block findInst $name]
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $leaf_net
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {round($sum_x / [llength $names])}] [expr {round($sum_y / [llength $names])}]
    $buffer setPlacementStatus PLACED
    incr leaf_count
  }

  # a move loads the net it joins, so the arrivals are taken again with the
  # clocks defined again
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set outside 0
foreach corner {slow fast} {
  set clk_mean [mean_clock_arrival clk $corner]
  foreach name $port_registers {
    set arrival [clk_arrival $name/CLK $corner]
    if {$arrival ne "" && abs($arrival - $clk_mean) > 44.4} {
      incr outside
      puts [format "cts: port register %s at %+.1f ps from the clk mean at %s" $name [expr {$arrival - $clk_mean}] $corner]
    }
  }
}
puts "cts: [llength $port_registers] port registers, $outside arrivals more than 44.4 ps from the clk mean at slow and fast"
join_bands $block cts
detailed_placement

# constraints again, with port budgets from the built tree
read_sdc $::env(SDC)

# repair
# scan_en is left free for the design repair, which gives its 17,000 loads a
# buffer tree, and for the hold repair, so that the shift paths between
# neighbours in a chain get hold repair too. Setup is repaired in the
# functional mode. Sign-off times shift on its own with scan_en held high.
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
join_bands $block cts
# The hold buffers crowd the lane bands, where the nearest free site can lie
# further away than the default search of 500 sites and 100 rows.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

# reports
estimate_parasitics -placement
set report [open $flow_dir/cts.rpt w]
utl::teeStringBegin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_sram_clocks
foreach clock {clk cfg_clk} {
  foreach corner {slow fast} {
    puts [format "mean arrival %s %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "shift paths, scan_en free:"
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
puts $report [utl::teeStringEnd]
close $report

write_db $flow_dir/cts.odb
