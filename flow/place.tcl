set_thread_count 4
source [file join [file dirname [info script]] liberty.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/gplace.odb
set block [ord::get_db_block]
set_dont_use $dont_use
source [file join [file dirname [info script]] rc.tcl]
read_sdc $::env(SDC)

# Cells that the resizer adds join no group, and the detailed placer would
# push them out of the bands, so each one that lies in a band joins it first.
proc join_bands {block} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        incr joined
        break
      }
    }
  }
  puts "place: $joined new cells joined the lane bands"
}

# echo read data drivers
# Each bank's capture register (QN only) reaches the six lanes' crossbar
# inputs, up to 50 um away, through an inverter, in places behind a buffer
# that timing-driven placement added, which may also split the fanout to the
# lanes behind the inverter. The placer leaves that stage midway,
# where an INVx1 gave 464 ps of slew at sign-off in run 11. The stages go
# beside their register, and the last one, which drives the lanes, is sized
# to x4.
set db [ord::get_db]
# Before stitching each scan input hangs on its own register's output, and
# global placement may buffer that branch, so such a buffer is no load here.
proc feeds_only {buffer inst} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer && [$iterm getInst] ne $inst} {
      return 0
    }
  }
  return 1
}

set read_drivers 0
foreach inst [$block getInsts] {
  if {![string match *u_echo_ram.rdata* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set stages {}
  set driver $inst
  set net [[$inst findITerm QN] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || [$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^(INV|BUF)x} [[$load getMaster] getName]] && [feeds_only $load $inst]} {
        continue
      }
      lappend loads $load
    }
    if {[llength $loads] != 1 || ![regexp {^(INV|BUF)x[0-9]+f?_} [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    set driver [lindex $loads 0]
    lappend stages $driver
    set net [[$driver findITerm Y] getNet]
  }
  if {[llength $stages] == 0 || [llength $loads] < 2} {
    error "echo read data of [$inst getName] reaches the lanes through no single inverter or buffer"
  }
  regsub {^(INV|BUF)x[0-9]+f?} [[$driver getMaster] getName] {\1x4} strong
  $driver swapMaster [$db findMaster $strong]
  lassign [$inst getLocation] x y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  foreach stage $stages {
    $stage setLocation $x $y
    set x [expr {$x + [[$stage getMaster] getWidth]}]
  }
  incr read_drivers
}
puts "place: $read_drivers echo read data drivers sized to x4 beside their registers"
if {$read_drivers != 8 * 64} {
  error "expected 512 echo read data drivers, found $read_drivers"
}

# electrical repair and legalization
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
join_bands $block
detailed_placement
optimize_mirroring

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
join_bands $block
detailed_placement -incremental

estimate_parasitics -placement
puts [format "place: worst slack %.1f ps before the slice order pass" [sta::worst_slack -max]]

# slice bit order
# The detailed placer can shift a slice register by a row past its neighbour.
# The registers of a bus are all the same cell, so their sites are handed out
# again in bit order, which keeps the placement legal.
set slice_buses {}
foreach inst [$block getInsts] {
  if {[regexp {^(gen_lane\[[0-9]+\]\.u_lane\.)(slice_[^.]*?)(?:\[([0-9]+)\])?$} \
      [string map {\\ {}} [$inst getName]] -> lane bus bit] && [string match {SDF*} [[$inst getMaster] getName]]} {
    dict lappend slice_buses $lane$bus [list [expr {$bit eq "" ? 0 : $bit}] $inst]
  }
}
set reordered 0
dict for {bus bits} $slice_buses {
  set sites {}
  set masters {}
  foreach entry $bits {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    lappend sites [list $y $x [$inst getOrient]]
    dict set masters [[$inst getMaster] getName] 1
  }
  if {[dict size $masters] != 1} {
    continue
  }
  foreach entry [lsort -integer -index 0 $bits] site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
    set inst [lindex $entry 1]
    lassign $site y x orient
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr reordered
    }
  }
}
puts "place: $reordered slice registers moved back into bit order"

# repair after the order pass
# The slice registers are held in their sites and sizes, so the repair only
# buffers and resizes the logic around them.
estimate_parasitics -placement
puts [format "place: worst slack %.1f ps after the slice order pass" [sta::worst_slack -max]]
set slice_insts {}
dict for {bus bits} $slice_buses {
  foreach entry $bits {
    lappend slice_insts [lindex $entry 1]
  }
}
foreach inst $slice_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
repair_timing -setup
join_bands $block
detailed_placement -incremental
foreach inst $slice_insts {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}

# reports
estimate_parasitics -placement
set report [open $flow_dir/place.rpt w]
utl::teeStringBegin
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
report_checks -path_delay max -corner slow -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
report_design_area
puts $report [utl::teeStringEnd]

# cells by vt
set vt_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  regexp {_([A-Z]+)$} [$master getName] -> vt
  dict incr vt_count [dict get {R RVT L LVT SL SLVT} $vt]
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
puts $report "cells by vt: $vt_count"
set slvt [expr {[dict exists $vt_count SLVT] ? [dict get $vt_count SLVT] : 0}]
puts $report [format "slvt share: %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
close $report

check_placement -verbose
write_db $flow_dir/place.odb
