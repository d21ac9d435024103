set database $::env(OWN_DB)
# the outline target at the floorplan (the floorplan target check measures it)
set floorplan_target_pct 48.0

proc miss {text} {
  puts "UTILIZATION FAIL: $text"
  exit 1
}

# area of a database's cells over its core, in um2
# Fill, decap and tap cells carry no logic, so they are counted apart.
proc areas {file} {
  if {![file exists $file]} {
    miss "$file missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set result [dict create core [expr {[$core dx] * [$core dy] / $dbu / $dbu}] \
    logic 0.0 physical 0.0 macros 0.0 logic_count 0 macro_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set result macros [expr {[dict get $result macros] + $area}]
      dict incr result macro_count
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      dict set result physical [expr {[dict get $result physical] + $area}]
    } else {
      dict set result logic [expr {[dict get $result logic] + $area}]
      dict incr result logic_count
    }
  }
  odb::dbDatabase_destroy $db
  return $result
}

proc report {name values} {
  set core [dict get $values core]
  if {$core <= 0 || [dict get $values logic] <= 0} {
    miss "$name: no core or no standard cells"
  }
  set used [expr {[dict get $values logic] + [dict get $values macros]}]
  puts [format "%-10s standard cells %9.1f um2 (%d), macros %8.1f um2 (%d), core %8.1f um2: %.1f%% (cells %.1f%%, macros %.1f%%); fill and taps %.1f um2" \
    $name [dict get $values logic] [dict get $values logic_count] [dict get $values macros] \
    [dict get $values macro_count] $core [expr {100 * $used / $core}] \
    [expr {100 * [dict get $values logic] / $core}] [expr {100 * [dict get $values macros] / $core}] \
    [dict get $values physical]]
  return [expr {100 * $used / $core}]
}

# the placed database beside the final one, when it is there
set placed [file join [file dirname $database] place.odb]
if {[file exists $placed] && [file normalize $placed] ne [file normalize $database]} {
  report placement [areas $placed]
}
set final [report [file rootname [file tail $database]] [areas $database]]
puts [format "UTILIZATION: %.1f%% of the core on %s (target %.0f%% at the floorplan)" $final $database $floorplan_target_pct]
