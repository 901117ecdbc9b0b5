source scripts/clock_domains.tcl

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database $build/final.odb
set work $build/pictures
if {![file readable $database]} {
  puts "PICTURES FAIL: no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
file mkdir $work

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# outline and macros
set outline [open $work/outline.txt w]
puts $outline "die [box_text [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $outline "macro [box_text [$inst getBBox]] [$inst getName]"
  }
}
close $outline

# clock tree
if {[catch {clock_domains} cells] || ![dict size $cells]} {
  puts "PICTURES FAIL: no clock tree traced from clk_link: $cells"
  exit 1
}
set port [$block findBTerm clk_link]
set centres [dict create clk_link [list [[$port getBBox] xCenter] [[$port getBBox] yCenter]]]
dict for {name info} $cells {
  set box [[$block findInst $name] getBBox]
  dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tree [open $work/clock_tree.txt w]
set counts {}
dict for {name info} $cells {
  lassign $info domain role driver
  set domain [join $domain +]
  set box [[$block findInst $name] getBBox]
  puts $tree "$domain $role [box_text $box] [join [dict get $centres $driver]] $name"
  dict incr counts "$domain $role"
}
close $tree
dict for {key count} $counts {
  puts "clock tree $key $count"
}

# congestion
# The global router leaves each gcell's track capacity and usage in the database. Usage counts the
# tracks taken by blockages and by the layer adjustment as well as the routes, as the router saw them.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "PICTURES FAIL: $database holds no global-route usage"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}

set totals {}
foreach layer $layers {
  foreach key {gcells "over 90" "over 100" capacity usage} {
    dict set totals "[$layer getName] $key" 0
  }
}

set map [open $work/congestion.txt w]
for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
  for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
    set capacity 0.0
    set usage 0.0
    set worst 0.0
    foreach layer $layers {
      set layer_capacity [$grid getCapacity $layer $x $y]
      if {$layer_capacity <= 0} continue
      set layer_usage [$grid getUsage $layer $x $y]
      set capacity [expr {$capacity + $layer_capacity}]
      set usage [expr {$usage + $layer_usage}]
      set ratio [expr {$layer_usage / $layer_capacity}]
      set worst [expr {max($worst, $ratio)}]
      set name [$layer getName]
      dict incr totals "$name gcells"
      if {$ratio >= 0.9} {
        dict incr totals "$name over 90"
      }
      if {$ratio > 1.0} {
        dict incr totals "$name over 100"
      }
      dict set totals "$name capacity" [expr {[dict get $totals "$name capacity"] + $layer_capacity}]
      dict set totals "$name usage" [expr {[dict get $totals "$name usage"] + $layer_usage}]
    }
    if {$capacity <= 0} continue
    puts $map [format "%d %d %d %d %.0f %.0f %.3f" [lindex $grid_x $x] [lindex $grid_y $y] \
      [lindex $grid_x [expr {$x + 1}]] [lindex $grid_y [expr {$y + 1}]] $capacity $usage $worst]
  }
}
close $map

set lines [list [format "%-6s %10s %10s %8s %14s %14s" layer capacity usage "use %" "gcells >= 90%" "gcells > 100%"]]
foreach layer $layers {
  set name [$layer getName]
  if {![dict get $totals "$name gcells"]} continue
  set capacity [dict get $totals "$name capacity"]
  set usage [dict get $totals "$name usage"]
  lappend lines [format "%-6s %10.0f %10.0f %8.1f %14d %14d" $name $capacity $usage [expr {100.0 * $usage / $capacity}] \
    [dict get $totals "$name over 90"] [dict get $totals "$name over 100"]]
}
if {[llength $lines] == 1} {
  puts "PICTURES FAIL: no routing layer has capacity in the gcell grid"
  exit 1
}
set summary [open $work/congestion_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
