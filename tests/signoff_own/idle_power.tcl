source [file join [file dirname [info script]] .. .. flow platform.tcl]
source $platform/liberty_suppressions.tcl

set limit_pct 15.0
set min_annotated_pct 95.0
set design $::env(OWN_DESIGN)
set scope $::env(OWN_SCOPE)
set workload_vcd $::env(OWN_WORKLOAD_VCD)
set idle_vcd $::env(OWN_IDLE_VCD)
set top grumium_bf

proc miss {text} {
  puts "IDLE_POWER FAIL: $text"
  exit 1
}

foreach file [list $design $workload_vcd $idle_vcd] {
  if {![file exists $file]} {
    miss "$file missing"
  }
}

# typical corner, 0.7 V and 25 C
set tt_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend tt_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]] 0]
  }
}
foreach lib $tt_libs {
  read_liberty $lib
}
read_liberty $sram_lib

# a database gives placement or extracted parasitics, a netlist none
if {[string match *.odb $design]} {
  read_db $design
  source [file join [file dirname [info script]] .. .. flow rc.tcl]
  read_sdc $::env(SDC)
  if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
    set parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set_propagated_clock [all_clocks]
} else {
  foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] {
    read_lef $lef
  }
  read_verilog $design
  link_design $top
  read_sdc $::env(SDC)
  set parasitics "none"
}

# standard cells: the design less its macros and pads
proc cell_power {name vcd} {
  global scope
  read_vcd -scope $scope $vcd
  sta::redirect_string_begin
  report_power
  set report [sta::redirect_string_end]
  set values {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      miss "no $group row in the power report of $vcd"
    }
    dict set values $group $total
  }
  set cells [expr {[dict get $values Total] - [dict get $values Macro] - [dict get $values Pad]}]
  puts [format "%s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, total %.3f mW" $name \
    [expr {1e3 * $cells}] [expr {1e3 * [dict get $values Sequential]}] [expr {1e3 * [dict get $values Combinational]}] \
    [expr {1e3 * [dict get $values Clock]}] [expr {1e3 * [dict get $values Macro]}] [expr {1e3 * [dict get $values Total]}]]
  return $cells
}

# every pin falls in one line of the annotation report, vcd among them
proc annotated_pct {} {
  sta::redirect_string_begin
  report_activity_annotation
  set report [sta::redirect_string_end]
  set annotated 0
  set total 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> kind count]} {
      incr total $count
      if {$kind eq "vcd"} {
        set annotated $count
      }
    }
  }
  if {$total == 0} {
    miss "activity annotation not read"
  }
  return [expr {100.0 * $annotated / $total}]
}

set workload [cell_power workload $workload_vcd]
set workload_annotated [annotated_pct]
set idle [cell_power idle $idle_vcd]
set idle_annotated [annotated_pct]
puts [format "activity on %.1f%% and %.1f%% of the pins, parasitics %s" $workload_annotated $idle_annotated $parasitics]
if {min($workload_annotated, $idle_annotated) < $min_annotated_pct} {
  miss [format "activity on %.1f%% of the pins, under %.0f%%" [expr {min($workload_annotated, $idle_annotated)}] $min_annotated_pct]
}
if {$workload <= 0} {
  miss "no workload power"
}
set ratio [expr {100.0 * $idle / $workload}]
set verdict [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "IDLE_POWER %s: idle %.3f mW is %.1f%% of the workload's %.3f mW, standard cells at TT (at most %.0f%%)" \
  $verdict [expr {1e3 * $idle}] $ratio [expr {1e3 * $workload}] $limit_pct]
exit [expr {$verdict ne "PASS"}]
