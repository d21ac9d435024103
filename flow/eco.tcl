set_thread_count $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] liberty.tcl]
source [file join [file dirname [info script]] bands.tcl]
set flow_dir $::env(FLOW_DIR)

# Timing ECO on the routed database, repair session
# Extracted parasitics (eco_in.spef, written by flow/extract.tcl in a session
# of its own, since extraction drops the router's patches from the database
# in memory) decide whether anything is left to mend. With no setup, hold,
# slew or capacitance miss the database is copied through unchanged.
# Otherwise this session repairs, legalizes the new and resized cells and
# writes eco_repaired.odb, in which exactly the nets whose pins changed or
# moved have no wires; flow/eco_route.tcl routes those in a session of its
# own.

# ECO_PASS=final: a last round of threshold swaps on the database that the
# ECO's router pass wrote (eco.odb) and its extracted parasitics
# (eco_out.spef, from flow/eco_route.tcl). The swaps keep every wire, so the
# extracted parasitics still hold and this round's own timing is the routed
# one. On run 14 the first round's swaps left 4 endpoints at -5.8 ps on its
# estimate, and its router pass read -16.3 ps once extracted: no round timed
# the last changes on their wires.
# ECO_PASS=second: a second repair round on eco.odb and eco_out.spef, for
# what the first router pass left. On run 16 the clock split moved the
# remaining sinks of one leaf net 17 ps later at FF once routed, and hold
# read -13.4 ps there.
set final [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "final"}]
set second [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "second"}]
if {$final} {
  set in_db eco.odb
  set in_spef eco_out.spef
  set swaps_file eco_swaps_final.txt
} elseif {$second} {
  set in_db eco.odb
  set in_spef eco_out.spef
  set swaps_file eco_swaps.txt
} else {
  set in_db route.odb
  set in_spef eco_in.spef
  set swaps_file eco_swaps.txt
}

read_db $flow_dir/$in_db
set block [ord::get_db_block]
set_dont_use $dont_use
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

proc read_both {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# The SDC counts port budgets from the register nearest the mean clock
# arrival, chosen on the parasitics that are loaded when it is read, as
# sign-off reads it after extraction. Read ahead of the SPEF, it took a
# register chosen on wireless clock nets, 2.0 ps early at SS and 4.3 ps late
# at FF once wired on run 16's tree database. The SPEF is read again after
# the SDC, whose port loads are timed wrongly until then.
read_both $flow_dir/$in_spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# a slack in ps, or "none" where no path is timed
proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format "%.1f ps" $value]
}

# worst setup with scan_en at 0, worst hold with it at 0 and free, in ps
proc slacks {} {
  set setup [sta::worst_slack -max]
  set hold_func [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  set hold_shift [sta::worst_slack -min]
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup [expr {min($hold_func, $hold_shift)}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc report_line {report line} {
  puts $report $line
  puts $line
}

if {$final} {
  file delete -force $flow_dir/$swaps_file
  set report [open $flow_dir/eco.rpt a]
} else {
  file delete -force $flow_dir/eco_repaired.odb $flow_dir/$swaps_file
  set report [open $flow_dir/eco.rpt a]
}

read_both $flow_dir/$in_spef
lassign [slacks] setup hold slews caps
report_line $report [format "eco: %s, setup %s, hold %s, %d slew and %d capacitance misses (extracted)" \
  [expr {$final ? "final round, before" : ($second ? "second round, before" : "before")}] [slack_text $setup] [slack_text $hold] $slews $caps]
set hold_before $hold
# ECO_FORCE=1 runs the repair path on a clean database too, as in a trial of
# the stage on a routed window
set force [expr {[info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE) eq "1"}]
if {$final && $setup >= 0} {
  report_line $report "eco: final round, no setup miss, eco.odb unchanged"
  close $report
  exit
}
# clock leaf nets to split, from flow/eco_clock.tcl
set clock_nets {}
if {!$final && !$second && [file exists $flow_dir/eco_clock_nets.txt]} {
  set file [open $flow_dir/eco_clock_nets.txt]
  while {[gets $file line] >= 0} {
    lappend clock_nets [lindex $line 0]
  }
  close $file
}
if {!$final && !$force && $setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && [llength $clock_nets] == 0} {
  report_line $report "eco: nothing to mend, database unchanged"
  close $report
  if {!$second} {
    file copy -force $flow_dir/route.odb $flow_dir/eco.odb
  }
  exit
}

# state of every instance and net ahead of repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# A swap between threshold flavours keeps the cell's layout and pins, so it
# neither moves nor needs its nets routed again.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation] [$inst getOrient]]
}
set before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# clock leaf nets over the slew limit
# Each listed net's sinks are parted in two groups by position (two-means
# from its nearest and its farthest sink). The group farther from the
# driver moves to a copy of the driver at its centre, fed from the
# driver's own input net, so that it stays at the same depth of the tree.
# A net whose groups lie within 15 um of each other, or that a clock gate
# drives, is left as it is.
proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set clock_splits 0
set dbu [$block getDbUnitsPerMicron]
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || $::env(ECO_ROUTE) eq "0"} {
    report_line $report "eco clock: $name not split"
    continue
  }
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set source_net NULL
  set inputs 0
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set source_net [$iterm getNet]
      set source_pin [[$iterm getMTerm] getName]
    }
  }
  # only a buffer is copied; a clock gate's copy would need its enable
  if {$inputs != 1} {
    set source_net NULL
  }
  set driver_at [position $driver]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks $iterm
    }
  }
  set points [lmap iterm $sinks {position $iterm}]
  set near [lindex [lsort -real -index 1 [lmap point $points {list $point [distance $point $driver_at]}]] 0 0]
  set far [lindex [lsort -real -index 1 [lmap point $points {list $point [distance $point $driver_at]}]] end 0]
  for {set pass 0} {$pass < 10} {incr pass} {
    set near_group {}
    set far_group {}
    foreach iterm $sinks point $points {
      if {[distance $point $far] < [distance $point $near]} {
        lappend far_group $iterm
      } else {
        lappend near_group $iterm
      }
    }
    set near [centre [lmap iterm $near_group {position $iterm}]]
    set far [centre [lmap iterm $far_group {position $iterm}]]
  }
  if {$source_net eq "NULL" || [llength $far_group] == 0 || [llength $near_group] == 0 ||
      [distance $near $far] < 15.0 * $dbu} {
    report_line $report "eco clock: $name not split"
    continue
  }
  set copy_net [odb::dbNet_create $block eco_clock_net_$clock_splits]
  $copy_net setSigType CLOCK
  set copy [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_$clock_splits]
  [$copy findITerm $source_pin] connect $source_net
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far_group {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round([lindex $far 0])}] [expr {round([lindex $far 1])}]
  $copy setPlacementStatus PLACED
  report_line $report [format "eco clock: %s split, %d of %d sinks onto eco_clock_%d at %.1f %.1f um" $name \
    [llength $far_group] [llength $sinks] $clock_splits [expr {[lindex $far 0] / $dbu}] [expr {[lindex $far 1] / $dbu}]]
  incr clock_splits
}

# ECO_ROUTE=0 repairs setup only by swapping cells between threshold
# flavours, which keeps every cell's layout, pins and wires, so nothing is
# routed again and the extracted parasitics still hold. Slew, capacitance
# and hold, which need buffers, are left as they are.
set reroute $::env(ECO_ROUTE)
if {$reroute eq "0" || $final} {
  # the global router's callbacks follow every master swap (without its
  # incremental state the swap crashed in GlobalRouter::addDirtyNet)
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -skip_last_gasp
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: swap-only repair added [$inst getName]"
    }
    set was [dict get $before $name]
    set now [footprint $inst]
    if {$was ne $now} {
      error "eco: swap-only repair changed the footprint of $name ($was to $now)"
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] ||
        [dict get $pins_before [$net getName]] ne [net_pins $net])} {
      error "eco: swap-only repair changed the pins of net [$net getName]"
    }
  }
  # The swaps go to flow/eco_apply.tcl, which makes them on the routed
  # database in a session of its own: in this session the global router's
  # callbacks took the wires off every net of a swapped cell (2,302 nets in
  # run 9), where a plain swapMaster keeps them.
  set swap_list {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters_before [$inst getName]]} {
      lappend swap_list [list [$inst getName] $master]
    }
  }
  set swapped [llength $swap_list]
  lassign [slacks] setup hold slews caps
  report_line $report [format "eco: after %d threshold swaps, no wire changed, setup %s, hold %s, %d slew and %d capacitance misses (extracted)" \
    $swapped [slack_text $setup] [slack_text $hold] $slews $caps]
  # a swap to a faster flavour can take hold below where it was: such a
  # round is not applied
  if {$hold < min(0.0, $hold_before)} {
    report_line $report "eco: swaps not applied, hold [slack_text $hold] against [slack_text $hold_before] before"
    close $report
    if {!$final} {
      file copy -force $flow_dir/route.odb $flow_dir/eco.odb
    }
    exit
  }
  set swaps [open $flow_dir/$swaps_file w]
  foreach item $swap_list {
    puts $swaps $item
  }
  close $swaps
  puts $report "eco: routing of $in_db kept; its violations are carried on"
  close $report
  if {!$final} {
    file delete -force $flow_dir/eco.odb
  }
  exit
}

# repair, with scan_en free for slew and hold as in the flow
# Nets that a repair changes lose their extracted parasitics and are timed
# without wire (EST-0027). The placement estimate that the global-route
# rounds put under the SPEF stops setup repair here with GRT-0703, once the
# global router's incremental state is on. Hold keeps a margin of 5 ps,
# about what the flow's extraction reads below sign-off (-5.0 against -1.9
# ps on run 11). Slew and capacitance are repaired at their limits: the
# parasitics here are extracted, and a buffer that splits a net is itself
# timed without wire. On run 15, with a 20% slew margin on a database that
# met every limit, the session added 12 cells, and its router pass left 15
# slew misses in u_thread_ctl (up to 350 ps at FF against 320 ps).
#
# Setup is repaired by threshold swaps alone. Moves that make new wires are
# timed here without them: on run 12 the full setup repair read -14.3 ps on
# this estimate, and after its nets were routed and extracted -106.0 ps,
# where a cloned buffer (clone18452) lay some way from its driver and took
# 151 ps. On run 15, swaps with cells sized up in place read +5.0 ps here
# (18 resized) and -38.1 ps with 13 slew misses once routed and extracted.
# Hold buffers go in at the endpoints, where a net without wire reads less
# delay than it will have. The final round (ECO_PASS=final) swaps on the
# routed result.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 0 -cap_margin 0
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
  -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
lassign [slacks] setup hold slews caps
report_line $report [format "eco: repaired, setup %s, hold %s, %d slew and %d capacitance misses (changed nets without wire)" \
  [slack_text $setup] [slack_text $hold] $slews $caps]

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [footprint $inst] 0]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
join_bands $block eco
set wanted [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# how far legalization took the new and resized cells from where repair put them
set dbu [$block getDbUnitsPerMicron]
set far {}
dict for {name location} $wanted {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance > 5.0} {
    lappend far [list $name $distance]
  }
}
set far [lsort -real -decreasing -index 1 $far]
report_line $report [format "eco: legalization moved %d of %d new or resized cells over 5 um%s" [llength $far] [dict size $wanted] \
  [expr {[llength $far] ? [format ", at most %.1f um (%s)" [lindex $far 0 1] [lindex $far 0 0]] : ""}]]

# changed cells: new, resized or moved; a threshold swap alone is not a change
set added 0
set resized 0
set swapped 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before $name] was_cell was_location was_orient
  lassign [footprint $inst] cell location orient
  if {$was_cell ne $cell} {
    incr resized
    lappend changed_insts $inst
  } elseif {$was_location ne $location || $was_orient ne $orient} {
    incr moved
    lappend changed_insts $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# nets whose pins changed or moved: those on changed cells, new nets and
# nets that gained or lost pins
set changed [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set changed $name 1
  }
}

# every segment and via of a wire, by layer or via name and box
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      set box [$shape getBox]
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# wires off the changed nets, and the global router's guides for them
set dropped 0
dict for {name value} $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/congestion_eco.rpt

# The global router's callbacks take the wires off every net of a resized
# cell, threshold swaps included (2,302 nets in run 9 for 889 swaps). Each
# net that lost its wire although its pins neither changed nor moved gets
# route.odb's wire back, copied whole and compared.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $flow_dir/$in_db
set routed_block [[$routed_db getChip] getBlock]
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $changed $name]} {
    continue
  }
  set source [$routed_block findNet $name]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    continue
  }
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  if {[wire_shapes $wire] ne [wire_shapes [$source getWire]]} {
    error "eco: the wire copied to $name differs from $in_db's"
  }
  incr restored
}
odb::dbDatabase_destroy $routed_db

# every signal net with two or more pins and no wire is the router's
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
report_line $report "eco: $added cells added, $resized resized, $moved moved, $removed removed, $swapped threshold swaps"
report_line $report "eco: [dict size $changed] nets changed ($dropped lost their wires here), $restored wires copied back from $in_db; $unrouted nets to route"
close $report
write_db $flow_dir/eco_repaired.odb
