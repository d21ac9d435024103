read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {out kind name box} {
  puts $out "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# outline, bands, srams
puts $out "dbu [$block getDbUnitsPerMicron]"
box_line $out die - [$block getDieArea]
box_line $out core - [$block getCoreArea]
foreach region [$block getRegions] {
  box_line $out band [$region getName] [lindex [$region getBoundaries] 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    box_line $out sram [string map {\\ {}} [$inst getName]] [$inst getBBox]
  }
}

# unit of a cell or net by its hierarchical name
proc unit {name} {
  switch -regexp -matchvar match -- [string map {\\ {}} $name] {
    {^gen_lane\[[0-9]+\]\.u_gate_lane} {return clock}
    {^gen_lane\[([0-9]+)\]\.} {return lane[lindex $match 1]}
    {^u_ingress\.} {return ingress}
    {^(u_bank_arb|u_xbar|gen_bank\[[0-9]+\])\.} {return banks}
    {^u_thread_ctl\.} {return thread}
    {^u_tx_delay\.} {return transmit}
    {^(u_adder_tree|u_accum|u_egress)\.} {return sum}
    {^u_apod\.} {return apod}
    {^u_regs\.} {return regs}
    {^(u_clock_ctl\.|u_gate_|clkbuf|clkload|delaybuf|port_leaf|cfg_clk_delay)} {return clock}
    {^(lane_|_[0-9]+_$)} {return top}
  }
  return ""
}

# cells by name, then by band
# Buffers that a stage adds carry no hierarchy. One inside a band serves its
# lane, and the others take the unit of a net they sit on or of a neighbour
# on it, in a few rounds so that chains of buffers resolve.
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [unit [$inst getName]]
  if {$name eq "" && [$inst getGroup] ne "NULL"} {
    # a lane band's group serves its lane, the tx group the transmit unit
    set name [string map {tx transmit} [[$inst getGroup] getName]]
  }
  set cell_unit($inst) $name
  if {$name eq ""} {
    lappend open $inst
  }
}
for {set round 0} {$round < 4} {incr round} {
  set still {}
  foreach inst $open {
    set name ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [unit [$net getName]]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$name eq "" && [info exists cell_unit($neighbour)] && $cell_unit($neighbour) ni {"" top}} {
          set name $cell_unit($neighbour)
        }
      }
      if {$name ne ""} {
        break
      }
    }
    set cell_unit($inst) $name
    if {$name eq ""} {
      lappend still $inst
    }
  }
  set open $still
}
foreach inst [array names cell_unit] {
  set name [expr {$cell_unit($inst) eq "" ? "other" : $cell_unit($inst)}]
  box_line $out cell $name [$inst getBBox]
}

# signal wires
set start [clock milliseconds]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segments 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M2 M3 M4 M5 M6 M7}} {
          puts $out "wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          incr segments
        }
      }
    }
  }
}
close $out
puts "picture: $segments wire segments in [expr {([clock milliseconds] - $start) / 1000.0}] s"
