source flow/settings.tcl

set database $env(GRID_DB)
if {![file readable $database]} {
  puts "GRID FAIL: no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]

# straps and rails of each supply net by layer, as centre lines across their direction
set straps {}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    puts "GRID FAIL: no net $net"
    exit 1
  }
  foreach wire [$found getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN}} continue
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set centre [expr {($vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0 / $units}]
      set from [expr {double([$box xMin]) / $units}]
      set to [expr {double([$box xMax]) / $units}]
      set across [expr {($vertical ? [$box getDX] : [$box getDY]) / double($units)}]
      dict lappend straps "[[$box getTechLayer] getName] $net" [list $centre $from $to $across $vertical]
    }
  }
}
if {![dict size $straps]} {
  puts "GRID FAIL: no straps in $database"
  exit 1
}

# the most frequent step between neighbouring centres
proc pitch_of {centres} {
  set steps {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    dict incr steps [format %.3f [expr {$b - $a}]]
  }
  set best -
  set most 0
  dict for {step count} $steps {
    if {$count > $most} {
      set best $step
      set most $count
    }
  }
  return $best
}

# Gap is the open length between a net's shapes on a layer and the same shapes in the next copy east. Joint
# is the step from a vertical strap's last centre to its first in the next copy. The pattern continues across
# copies when the die width is a whole number of pitches, and the shift is the remainder.
puts [format "%-5s %-4s %-10s %6s %6s %7s %9s %9s %8s %8s %7s %8s %8s" layer net direction straps width pitch "first um" "last um" \
  "from um" "to um" "gap um" "joint um" "shift um"]
foreach key [lsort [dict keys $straps]] {
  lassign $key layer net
  set shapes [dict get $straps $key]
  set vertical [lindex $shapes 0 4]
  set centres [lsort -real -unique [lmap shape $shapes {format %.3f [lindex $shape 0]}]]
  set from [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
  set to [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]]
  set pitch [pitch_of $centres]
  set gap [format %.3f [expr {$from + $width - $to}]]
  set joint -
  set shift -
  if {$vertical && $pitch ne "-"} {
    set joint [format %.3f [expr {[lindex $centres 0] + $width - [lindex $centres end]}]]
    set shift [format %.3f [expr {fmod($width, $pitch)}]]
  }
  puts [format "%-5s %-4s %-10s %6d %6.3f %7s %9.3f %9.3f %8.3f %8.3f %7s %8s %8s" $layer $net \
    [expr {$vertical ? "vertical" : "horizontal"}] [llength $centres] [lindex $shapes 0 3] $pitch \
    [lindex $centres 0] [lindex $centres end] $from $to $gap $joint $shift]
}
puts [format "die %.3f x %.3f um; first and last are strap centres, x for vertical straps and y for horizontal ones" \
  $width [expr {double([$die yMax]) / $units}]]
