set_thread_count 3
source [file join [file dirname [info script]] platform.tcl]
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(WINDOW_DIR)

# Routing trial on a window of the globally routed database
# Cells outside the window and nets left with one pin are removed, the grid
# is drawn again with stacks of GRID_COLUMNS cuts (all that fit when empty)
# and M8/M9 straps of GRID_WIDTH at GRID_PITCH for each net (1.0 and 10.8 um
# when unset), and two iterations of detailed routing report their violations.
read_db $flow_dir/groute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells in the window
lassign $::env(WINDOW) x0 y0 x1 y1
set kept 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && ![[$inst getMaster] isBlock]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
  }
}
puts "window: $kept cells"

# grid
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set columns {}
if {$::env(GRID_COLUMNS) ne ""} {
  set columns [list -max_columns $::env(GRID_COLUMNS)]
}
set pitch 10.8
set width 1.0
if {[info exists ::env(GRID_PITCH)] && $::env(GRID_PITCH) ne ""} {
  set pitch $::env(GRID_PITCH)
}
if {[info exists ::env(GRID_WIDTH)] && $::env(GRID_WIDTH) ne ""} {
  set width $::env(GRID_WIDTH)
}
set spacing [expr {$pitch / 2.0 - $width}]
set offset [expr {$pitch / 4.0}]
puts "window: straps $width um wide at $pitch um, stacks of [expr {$columns eq {} ? {all} : $::env(GRID_COLUMNS)}] cuts"
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.12 0.12} {*}$columns
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.12 0.12}
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.12 0.12}
pdngen

# routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 1 -verbose 1

# the routed window, for trials of the later stages on a small database
write_db $out_dir/route.odb
