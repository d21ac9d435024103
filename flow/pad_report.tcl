# M6 shapes of the supply stacks by height and by offset from the nearest M6
# track, for VDD: via boxes, and wires shorter than 0.1 um (pads and
# patches). PAD_DB names the database (the power grid's by default).
set database [expr {[info exists ::env(PAD_DB)] ? $::env(PAD_DB) : "build/flow/pdn.odb"}]
read_db $database
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL" || [$grid getNumGridPatternsY] == 0} {
  error "pad report: no M6 tracks in $database"
}
lassign [$grid getGridPatternY 0] origin count step
proc offset {y} {
  global origin step
  set r [expr {($y - $origin) % $step}]
  if {$r > $step / 2} {
    set r [expr {$r - $step}]
  }
  return $r
}
set counts [dict create]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      foreach b [$via getBoxes] {
        if {[$b getTechLayer] eq $m6} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict incr counts "via height [expr {[$b yMax] - [$b yMin]}] offset [offset $y]"
        }
      }
    } elseif {[$box getTechLayer] eq $m6} {
      set w [expr {[$box xMax] - [$box xMin]}]
      set h [expr {[$box yMax] - [$box yMin]}]
      if {$w < 100 && $h < 100} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict incr counts "wire ${w}x${h} offset [offset $y]"
      }
    }
  }
}
puts "pad report: $database, VDD's M6 shapes (dbu [$block getDbUnitsPerMicron]) by height and offset from the nearest M6 track"
foreach key [lsort -dictionary [dict keys $counts]] {
  puts [format "%8d  %s" [dict get $counts $key] $key]
}
