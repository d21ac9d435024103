set_thread_count $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] liberty.tcl]
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] groute_common.tcl]
set flow_dir $::env(FLOW_DIR)

# Repair on the first global route's parasitics, then global routing again
# Run 9 was repaired on placement estimates only, after the tree: its worst
# setup path read -10.4 ps there and -100.3 ps on global-route parasitics
# (-98.7 ps extracted after detailed routing), and its worst hold, the
# shift input scan_in[9] into its chain's first flop, +3.7 ps and -43.5 ps
# at FF (-37.7 ps extracted). On that path the estimate from placement
# gave the clock 26 ps less latency at the flop and the wire from the port
# buffer 21 ps more delay than the global route. So setup, hold, slew and
# capacitance are repaired here on the global router's estimate (read back
# from SPEF: nets that a repair changes are estimated from placement), the
# moved and new cells are legalised, and the block is routed globally again
# for the detailed router.

set round_in $::env(GROUTE_REPAIR_IN)
set round_out $::env(GROUTE_REPAIR_OUT)
read_db $flow_dir/$round_in.odb
set block [ord::get_db_block]
set_dont_use $dont_use
source [file join [file dirname [info script]] rc.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
groute_layers

# estimate_parasitics writes one file per corner when more than one is
# defined; each corner reads its own. Read back, the SPEF reads 15 ps better
# than the same global route in session on run 9's worst path (each net's
# capacitance about 3% lower). The placement estimate goes first, so that a
# net whose driver or load a repair changes is estimated from placement
# again; with the SPEF alone such a net lost its parasitics (EST-0027, wire
# load models, of which the kit has none). On run 9's tree one round read
# -37.5 ps setup (TNS -8.2 ns) and -12.5 ps hold at the next global route
# this way, and -69.6 ps (TNS -13.8 ns) and -11.9 ps with the SPEF alone,
# whose repair had believed +0.9 ps. Each round routes globally again and
# writes the estimate for the next.
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef $flow_dir/${round_in}_$corner.spef
  if {![file exists $spef]} {
    error "groute repair: $spef is missing"
  }
  read_spef -corner $corner $spef
}

puts "groute repair: before, from $round_in"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]

# repair, with scan_en free for slew and hold as after the tree
# Run 9's extraction after detailed routing read 1.6 ps (setup) and 5.8 ps
# (hold) better than its global route on the same worst paths. Run 11 read
# otherwise on the echo banks' read data into the crossbar (bank_rdata, 512
# nets; the two worst traced are INVx1 outputs with six loads over about
# 50 um): each round mended the 16 to 18 nets over the slew limit on its
# estimate, and as many others crossed it
# at the next global route (49, 52 and then 14 pins over), to 52 pins at
# up to 464 ps against 320 ps after extraction (388 ps at the last global
# route). Hold in round 2 reached +10.0 ps on its estimate, +1.2 ps at the
# next global route and -1.9 ps after extraction. The slew margin is 30%,
# so that nets within reach of the limit are mended in the same round, and
# the hold margin 20 ps; setup keeps 10 ps, which round 2 did not reach on
# its own estimate (+1.5 ps). Run 12 lost 8.0 ps of hold from its last
# global route to extraction. A margin of 30 ps took 15,290 endpoints into
# run 14's first round, where the first global route read 19 endpoints
# below 0, 740 below 15 ps, 1,993 below 20 ps and 7,983 below 25 ps at FF
# (scan_en free): 20 ps covers the shift for the bulk, and the ECO mends
# the few that the repair's estimate misses.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
set_case_analysis 0 [get_ports scan_en]
join_bands $block grepair
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# global route again, on the repaired placement
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/congestion.rpt -verbose
estimate_parasitics -global_routing -spef_file $flow_dir/$round_out.spef
groute_report $flow_dir/$round_out.rpt
write_db $flow_dir/$round_out.odb
