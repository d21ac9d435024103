source [file join [file dirname [info script]] platform.tcl]
source $platform/liberty_suppressions.tcl
set flow_dir $::env(FLOW_DIR)

# Clock-pin slew of the routed database at TT, where sign-off holds it to 60
# ps. On run 16's global route, two leaf nets of the finished tree read 91 and
# 65 ps, each with a group of seven registers some 30 um beyond the rest of
# its sinks. The leaf nets whose register clock pins exceed 55 ps are written
# to eco_clock_nets.txt, which the repair session (flow/eco.tcl) splits.
# ECO_PASS=final only reports, on the ECO's routed result.
set final [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "final"}]
if {$final} {
  set in_db eco.odb
  set in_spef eco_out.spef
} else {
  set in_db route.odb
  set in_spef eco_in.spef
}
set limit 55.0

# typical corner, 0.7 V and 25 C
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]] 0]
  }
}
read_liberty $sram_lib

read_db $flow_dir/$in_db
source [file join [file dirname [info script]] rc.tcl]
read_spef $flow_dir/$in_spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/$in_spef

# worst register clock pin of each leaf net
set worst [dict create]
set pins 0
set over 0
set highest 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set name [$net getName]
  incr pins
  set highest [expr {max($highest, $slew)}]
  if {$slew > $limit} {
    incr over
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
  }
}
if {$pins == 0} {
  error "eco clock: no register clock pin found"
}

set line [format "eco clock: %s, %d of %d register clock pins over %.0f ps at TT on %d nets, at most %.1f ps" \
  [expr {$final ? "after" : "before"}] $over $pins $limit [dict size $worst] $highest]
puts $line
set report [open $flow_dir/eco.rpt [expr {$final ? "a" : "w"}]]
puts $report $line
close $report
if {!$final} {
  set file [open $flow_dir/eco_clock_nets.txt w]
  dict for {name slew} $worst {
    puts $file [list $name [format %.1f $slew]]
    puts [format "eco clock: %s %.1f ps" $name $slew]
  }
  close $file
}
