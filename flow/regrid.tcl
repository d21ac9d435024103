# Grid trial on a placed database: the supply nets' special wiring is taken
# off and the grid of flow/grid.tcl built again, cells and guides unchanged,
# so that the detailed router can be run on the same placement with the grid
# of the working tree (REGRID_IN to REGRID_OUT).
set_thread_count 2
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] grid.tcl]

read_db $::env(REGRID_IN)
set block [ord::get_db_block]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
}
puts "regrid: $removed special wires removed"
build_grid $block
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(REGRID_OUT)
