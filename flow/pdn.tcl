set_thread_count 4
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] grid.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# M9 joins the rails by via stacks only where it crosses them, so that M3 to
# M7 stay free for signals. Each stack is one cut wide: stacks as wide as the
# strap (nine cuts) left a 1 um bar on M3 at every crossing, and in a 40 um
# trial window 342 of 477 routing violations after two iterations were signal
# wires against them (131 violations, one against the grid, with single cuts).
# The cut pitch keeps the stacked arrays apart as the rule deck asks above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.12 0.12} -max_columns 1

# M8 straps
# They stand in a grid of their own because M8 runs parallel to the rails, and
# in the core grid pdngen takes every rail between two M8 straps for an
# unconnected channel (PDN-0179).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.12 0.12}

# sram supply pins (M4) to the M9 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.12 0.12}

pdngen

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
