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

# signals on M2 to M7, clocks from M4, M8 and M9 kept for the grid
set_routing_layers -signal M2-M7 -clock M4-M7
# Capacity held back per layer. With 0.25 on every layer, run 7's global
# route used M2 at 34%, M3 at 27%, M5 at 9% and M7 at 2%, and 20,600 of the
# 33,277 violations after the router's first iteration were on M2 (10,149
# end-of-line keep-out). M2 and M3 give up more, so that long wires go up to
# the nearly empty M4 to M7 and the cells' pins keep room on M2.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

# global route
# Overflow stops the stage here, ahead of detailed routing.
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/congestion.rpt -verbose

# no repair here
# Slew and capacitance were repaired after the tree with 10% margins. Repair
# on global-route parasitics reroutes after every trial move: setup repair
# made no progress in 14 minutes at 2,335 endpoints, nor hold repair in 12 at
# 565, so both are left to the ECO on extracted parasitics after detailed
# routing.

# reports
estimate_parasitics -global_routing
set report [open $flow_dir/groute.rpt w]
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
puts "shift paths, scan_en free:"
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
puts $report [utl::teeStringEnd]
close $report

write_db $flow_dir/groute.odb
