# Drop of both supply nets on a placed or later database, by the flow's own
# grid analysis: FF libraries, default activity, no SRAM power. Only a guide
# between runs; the sign-off command measures the drop that counts.
# IR_SOURCE picks the feed: FULL (default) feeds every M9 strap, as sign-off
# feeds a block over its pins; BUMPS feeds a bump array on M9 only.
# IR_OUT, when set, is a folder for each net's voltage file (worst points).
source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(IR_DB)
source [file join [file dirname [info script]] rc.tcl]
read_sdc $::env(SDC)
estimate_parasitics -placement
report_power -corner fast
set source FULL
if {[info exists ::env(IR_SOURCE)] && $::env(IR_SOURCE) ne ""} {
  set source $::env(IR_SOURCE)
}
foreach net {VDD VSS} {
  set args [list -net $net -corner fast -source_type $source]
  if {[info exists ::env(IR_OUT)] && $::env(IR_OUT) ne ""} {
    file mkdir $::env(IR_OUT)
    lappend args -voltage_file $::env(IR_OUT)/$net.voltage.csv
  }
  analyze_power_grid {*}$args
}
