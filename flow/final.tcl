set_thread_count $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] liberty.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/fill.odb
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# A Verilog module cannot hold a net and a cell of one name, and the flow's
# netlist reader (yosys) stops on one: run 14's tree stage named its
# port-register leaf buffers and their nets alike (port_leaf_N), and sign-off's
# power and ir stopped on the netlist. Each such net gets the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL" || [$block findInst ${name}_net] ne "NULL"} {
    error "final: net $name shares its name with a cell, and ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "final: $renamed nets renamed apart from cells of the same name"

# database, DEF and netlist, ahead of extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {*TAPCELL*} [$master getName]] || [string match {*FILLER*} [$master getName]] ||
        [string match {*DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/final.v

# timing on extracted parasitics, each corner reading its own copy
# the SDC read on the extracted parasitics, as in flow/eco.tcl
source [file join [file dirname [info script]] rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef

set report [open $flow_dir/final.rpt w]
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
report_checks -path_delay max -corner slow -sort_by_slack -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_sram_clocks
report_design_area
puts "shift paths, scan_en free:"
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
puts $report [utl::teeStringEnd]
close $report
