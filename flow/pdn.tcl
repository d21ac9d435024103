set_thread_count 4
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] grid.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]

build_grid $block

# every supply pin on its net, and each net one grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr shapes [[$wire getTechLayer] getName]
      }
    }
  }
  puts "pdn: $net shapes by layer: $shapes"
  check_power_grid -net $net -floorplanning
}

write_db $flow_dir/pdn.odb
