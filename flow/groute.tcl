set_thread_count $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] liberty.tcl]
source [file join [file dirname [info script]] bands.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use
source [file join [file dirname [info script]] rc.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# sram clock gates
# An SRAM's clock pin is a large load at the end of a gate's output, and the
# tree builder leaves a net with one sink as it is, so every gate that drives
# an SRAM clock is sized up before routing.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      $driver swapMaster $strong_gate
      incr resized
    }
  }
}
puts "groute: $resized sram clock gates sized up"
join_bands $block groute
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] groute_common.tcl]
groute_layers

# global route
# Overflow stops the stage here, ahead of detailed routing.
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/congestion.rpt -verbose

# parasitics for the repair
# Repair on the global router's parasitics reroutes after every trial move:
# in run 6, setup repair made no progress in 14 minutes at 2,335 endpoints,
# nor hold repair in 12 at 565. The estimate is written out instead, and
# flow/groute_repair.tcl repairs on it in a session of its own, where only
# the nets that a repair changes are estimated from placement.
estimate_parasitics -global_routing -spef_file $flow_dir/groute_first.spef
groute_report $flow_dir/groute_first.rpt
write_db $flow_dir/groute_first.odb
