# Supply strap pattern on M8 and M9, shared by the floorplan, which puts the
# SRAM ring's channels under straps of both nets, and by the grid.
# Each net has a strap every strap_pitch um, the first centred strap_offset um
# into the core and the other net's half a pitch later. At 10.8 um with 1.0 um
# straps the flow's own drop estimate read 6.7% worst on VDD; at 2.7 um with
# 0.6 um straps it read 2.1% (same placement, FF, default activity), and a
# 40 um routing window showed no more violations against the grid.
set strap_width 0.6
set strap_pitch 2.7
set strap_offset 0.675
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# M6 landing pads of the rail stacks
# pdngen's M5-M6 via encloses its cut by 0.011 um on all four sides, so the
# pad on M6 stands 0.054 um across the M6 tracks (0.032 um wires, 0.064 um
# pitch), and the minimum-area patch over it is a 0.054 um square. In run 9,
# with a pad every 1.35 um along every rail row and the rails between M6
# tracks, 8,186 of the router's 37,644 violations after its first iteration
# and 3,322 of 7,397 after its second were M6 spacing to these pads. The
# kit's own M5-M6 via encloses the cut along M6 only (VIA56). So the stacks
# stand on M6 tracks (-ongrid M6), each generated M5-M6 via is replaced by a
# copy whose M6 box is one wire wide, and each square patch by a pad one
# wire wide and long enough for the M6 minimum area (0.07 x 0.032 um, 0.00224
# um2 against 0.0021875): a pad is then a short wire on its own track.
proc slim_m6_pads {block} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set width [$m6 getWidth]
  set half [expr {$width / 2}]
  set dbu [$block getDbUnitsPerMicron]
  set pad_half_length [expr {round(0.035 * $dbu)}]
  set slim [dict create]
  foreach via [$block getVias] {
    # only single-row vias, whose cuts all lie within one M6 wire
    set single_row 1
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT" && ([$box yMin] < -$half || [$box yMax] > $half)} {
        set single_row 0
      }
    }
    if {!$single_row} {
      continue
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m6 && [$box yMax] - [$box yMin] > $width} {
        set copy [odb::dbVia_create $block "[$via getName]_m6"]
        foreach b [$via getBoxes] {
          if {[$b getTechLayer] eq $m6} {
            odb::dbBox_create $copy $m6 [$b xMin] [expr {-$half}] [$b xMax] $half
          } else {
            odb::dbBox_create $copy [$b getTechLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax]
          }
        }
        dict set slim [$via getName] $copy
        break
      }
    }
  }
  set vias 0
  set patches 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      set via_boxes {}
      set patch_boxes {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [dict exists $slim [$via getName]]} {
            lappend via_boxes $box
          }
        } elseif {[$box getTechLayer] eq $m6} {
          set w [expr {[$box xMax] - [$box xMin]}]
          set h [expr {[$box yMax] - [$box yMin]}]
          if {$h > $width && $w == $h && $w < 2 * $pad_half_length} {
            lappend patch_boxes $box
          }
        }
      }
      foreach box $via_boxes {
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        set copy [dict get $slim [[$box getBlockVia] getName]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $copy $x $y $type
        incr vias
      }
      foreach box $patch_boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m6 [expr {$x - $pad_half_length}] [expr {$y - $half}] \
          [expr {$x + $pad_half_length}] [expr {$y + $half}] $type
        incr patches
      }
    }
  }
  puts "grid: $vias M5-M6 vias one M6 wire wide ([dict size $slim] via definitions), $patches M6 patches made 0.07 um pads"
}

# the supply grid on the block: rails, straps and stacks, then the pads
proc build_grid {block} {
  global strap_width strap_spacing strap_pitch strap_offset sram_cell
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
  add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.12 0.12} -max_columns 1 -ongrid {M6}

  # M8 straps
  # They stand in a grid of their own because M8 runs parallel to the rails, and
  # in the core grid pdngen takes every rail between two M8 straps for an
  # unconnected channel (PDN-0179).
  define_pdn_grid -name mesh -voltage_domains CORE
  add_pdn_stripe -grid mesh -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.12 0.12}

  # sram supply pins (M4) to the M9 straps that cross them
  # Four cuts a row at most: with five, the stacks' M7 pads were 0.512 um
  # wide, an even multiple of M7's minimum width, and run 9's sign-off DRC
  # found 978 M7.W.3 markers on them; four give 0.392 um.
  define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.12 0.12} -max_columns 4

  pdngen
  slim_m6_pads $block
}
