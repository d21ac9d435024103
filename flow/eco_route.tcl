set_thread_count $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] liberty.tcl]
set flow_dir $::env(FLOW_DIR)

# Timing ECO, routing session
# The repaired database (eco_repaired.odb, from flow/eco.tcl) has wires on
# every net but those whose pins changed or moved. The detailed router keeps
# every wired net in its first iteration and routes only the others, but it
# visits every tile of the block to do so (see the ECO trial's record).

file delete -force $flow_dir/eco.odb $flow_dir/eco_retry
read_db $flow_dir/eco_repaired.odb
set block [ord::get_db_block]

# clock nets without their non-default rules
# The tree's nets carry the tree builder's rules (double spacing). A router
# session started on a routed database checks the clock nets' existing pin
# vias on M1 and M2 against the rails with that spacing, where the session
# that routed them did not: on run 12's ECO database, whose clock wires were
# those of the clean route.odb shape for shape, 2,855 of 2,921 markers of the
# first iteration were M1 and M2 spacing between clock-net pin shapes and
# VDD or VSS (3,672 in all). With the rules taken off in this session, the
# same iteration left 799 markers, on the nets that the ECO changed. The
# wires keep the spacing they were routed with; nets routed here get the
# default rule, and the databases written here keep the nets without rules.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "eco route: $cleared nets routed without their non-default rule"
set_routing_layers -signal M2-M7 -clock M4-M7
set report [open $flow_dir/eco.rpt a]

proc report_line {report line} {
  puts $report $line
  puts $line
}

proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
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
      lappend shapes [list $name {*}[box_of [$shape getBox]]]
    }
  }
  return [lsort $shapes]
}

# signal nets with two or more pins and no wire
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

set to_route [unrouted_nets $block]
report_line $report "eco route: [llength $to_route] nets to route"

# every routed net's wire, to find those the router wrote again
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] [wire_shapes [$net getWire]]
  }
}

# The router checks each net's guides against the access points of its
# pins before it routes, and pin access, run again on the changed
# placement, picks other points on cells beside the changed ones; a net's
# guides may then miss them (DRT-0215) and the router stops (DRT-0218).
# Each net to route gets one more guide on M1, M2 and M3 over the
# global-routing cells of its pins and guides, for this session only.
set tech [[ord::get_db] getTech]
set grid_x [[$block getGCellGrid] getGridX]
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set extra_guides {}
foreach net $to_route {
  set boxes [lmap guide [$net getGuides] {box_of [$guide getBox]}]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lappend boxes [box_of [$term getBBox]]
  }
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / $step * $step}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / $step * $step}]
  set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $step - 1) / $step * $step}]
  set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $step - 1) / $step * $step}]
  set area [odb::Rect]
  $area init $x0 $y0 $x1 $y1
  foreach {layer via_layer} {M1 M2 M2 M3 M2 M2 M3 M3} {
    lappend extra_guides [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $area 0]
  }
}

# The router's first iteration routes the nets without wires and leaves every
# other net as it is, and later ones repair at every marker. On a routed
# database that the routing stage left clean those markers are the ECO's
# own, so the router runs to its own end; ROUTE_ITERS, when set, stops it
# after that iteration (counted from 0) for a trial.
set end_iter {}
if {[info exists ::env(ROUTE_ITERS)] && $::env(ROUTE_ITERS) ne ""} {
  set end_iter [list -droute_end_iter $::env(ROUTE_ITERS)]
}
set drc_report $flow_dir/eco_drc.rpt
file delete -force $drc_report
set route_log ""
set routed 0
if {[llength $to_route] > 0} {
  set start [clock seconds]
  utl::teeStringBegin
  set routed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
    {*}$end_iter} route_error]
  set route_log [utl::teeStringEnd]
  report_line $report "eco route: detailed_route [expr {[clock seconds] - $start}] s"
}

# the session's guides off
foreach guide $extra_guides {
  odb::dbGuide_destroy $guide
}

# The same moved access points stop the router on wired nets too, where
# an extra guide did not help (DRT-0218, reported for every such net before
# it stops), or on a pin without an access point (DRT-1231).
# Those nets then lose their wires too, the repaired database is written
# again and the stage's next try routes them with the rest (the Makefile
# tries up to three times while eco_retry exists).
if {$routed != 0} {
  set names [lmap {line name} [regexp -all -inline {DRT-0218\] Guide is not connected to design for net (\S+)} $route_log] {set name}]
  foreach {line inst_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $route_log] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
  }
  set dropped 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  if {$dropped > 0} {
    report_line $report "eco route: router stopped on wired nets (DRT-0218, DRT-1231); $dropped lose their wires for the next try"
    close $report
    write_db $flow_dir/eco_repaired.odb
    close [open $flow_dir/eco_retry w]
    error "eco route: detailed_route stopped on wired nets, repaired database written again"
  }
  close $report
  write_db $flow_dir/eco_failed.odb
  error "eco route: detailed_route stopped: $route_error"
}

# wired nets whose wire the router changed
set rewired {}
dict for {name was} $wired {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_shapes $wire] ne $was} {
    lappend rewired $name
  }
}

# violations left, from the router's last count and its report; a log
# without a count fails the stage
set markers 0
if {[llength $to_route] > 0} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {[llength $counts] == 0} {
    close $report
    write_db $flow_dir/eco_failed.odb
    error "eco route: detailed_route printed no count of violations"
  }
  set markers [lindex $counts end]
}

# Open nets. Every signal net with two or more pins must have a wire, by this
# count and by design_is_routed, and each net the router wrote must join
# all its pins: its segments and vias, and the pins' boxes on their layers,
# form one connected group.
proc net_is_open {net} {
  set nodes {}
  set links {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [box_of [$shape getBox]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend nodes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
        lappend links [list [expr {[llength $nodes] - 2}] [expr {[llength $nodes] - 1}]]
      } else {
        lappend nodes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    lappend nodes [list $layer {*}[box_of [$iterm getBBox]]]
    lappend pins [expr {[llength $nodes] - 1}]
  }
  foreach bterm [$net getBTerms] {
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend nodes [list $layer {*}[box_of [$bterm getBBox]]]
    lappend pins [expr {[llength $nodes] - 1}]
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set group($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $nodes $i] layer_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $nodes $j] layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        lappend links [list $i $j]
      }
    }
  }
  foreach link $links {
    lassign $link a b
    while {$group($a) != $a} {
      set a $group($a)
    }
    while {$group($b) != $b} {
      set b $group($b)
    }
    set group($a) $b
  }
  set roots {}
  foreach pin $pins {
    while {$group($pin) != $pin} {
      set pin $group($pin)
    }
    lappend roots $pin
  }
  return [expr {[llength [lsort -unique $roots]] > 1}]
}

set missing [llength [unrouted_nets $block]]
set complete [design_is_routed]
set open 0
foreach name [concat [lmap net $to_route {$net getName}] $rewired] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [net_is_open $net]} {
    incr open
    puts "eco route: open net $name"
  }
}
report_line $report "eco route: [llength $rewired] wired nets written differently, $markers violations after the router's first iteration"
report_line $report "eco route: $missing nets without wire, $open of [expr {[llength $to_route] + [llength $rewired]}] nets written by the router open"
if {$missing > 0 || !$complete || $open > 0} {
  close $report
  write_db $flow_dir/eco_failed.odb
  error "eco route: $missing signal nets without wire, $open open (design_is_routed $complete)"
}

# The database is written ahead of extraction, which drops the router's
# patches from it.
write_db $flow_dir/eco.odb

# timing after the round, extracted again
source [file join [file dirname [info script]] rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco_out.spef
# the SDC read on the routed parasitics, as in flow/eco.tcl
read_spef -corner slow $flow_dir/eco_out.spef
read_spef -corner fast $flow_dir/eco_out.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/eco_out.spef
read_spef -corner fast $flow_dir/eco_out.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
unset_case_analysis [get_ports scan_en]
set hold [expr {min($hold, [sta::worst_slack -min])}]
set_case_analysis 0 [get_ports scan_en]
report_line $report [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses (extracted)" \
  $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
