source flow/lib.tcl

set database $env(PINS_DB)
if {![file readable $database]} {
  puts "PINS FAIL: no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]

# pins by edge and layer
set counts {}
set north {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr supplies "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$box yMax] == [$die yMax]} {
      set edge north
      lappend north [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$layer getName]]
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } else {
      set edge inside
    }
    dict incr counts "$edge [$layer getName]"
  }
}
if {![dict size $counts]} {
  puts "PINS FAIL: no pins in $database"
  exit 1
}
puts [format "%-7s %-6s %6s" edge layer pins]
foreach key [lsort [dict keys $counts]] {
  puts [format "%-7s %-6s %6d" {*}$key [dict get $counts $key]]
}
foreach key [lsort [dict keys $supplies]] {
  puts [format "%-7s %-6s %6d straps" {*}$key [dict get $supplies $key]]
}

# north edge against its pin slots, every other track of each pin layer
proc slots {layer_name from to} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set count 0
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $::pin_track_step == 0 && [microns $x] >= $from && [microns $x] <= $to} {
      incr count
    }
    incr index
  }
  return $count
}

set centre [expr {$width / 2.0}]
puts ""
puts [format "%-10s %6s %6s %7s %9s %9s" "north" pins slots fill "first um" "last um"]
foreach {part from to} [list "west half" 0.0 $centre "east half" $centre $width "whole" 0.0 $width] {
  set inside [lmap entry $north {expr {[lindex $entry 0] >= $from && [lindex $entry 0] < $to ? [lindex $entry 0] : [continue]}}]
  set room 0
  foreach layer $north_pin_layers {
    incr room [slots $layer $from $to]
  }
  set first [tcl::mathfunc::min {*}$inside]
  set last [tcl::mathfunc::max {*}$inside]
  puts [format "%-10s %6d %6d %6.1f%% %9.3f %9.3f" $part [llength $inside] $room [expr {100.0 * [llength $inside] / $room}] $first $last]
}
puts [format "die %.3f x %.3f um" $width [microns [$die yMax]]]
