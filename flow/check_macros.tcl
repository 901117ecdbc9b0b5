set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid_step [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set illegal {}
set boxes {}

foreach inst [macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend illegal "$name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid_step || $y % $grid_step} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M4"} continue
      set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      if {($centre - $m4_origin) % $m4_pitch} {
        lappend illegal "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
      }
      break
    }
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}

if {[llength $illegal]} {
  foreach line [lrange $illegal 0 19] {
    puts "  $line"
  }
  fail "[llength $illegal] macro placement faults"
}
puts "macros: [expr {[llength $boxes] / 2}] placed legally"
