source flow/corners.tcl
set corners {fast FF}
open_corners eco_hold_shift
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file delete $reports/eco_drc.rpt

# instances that the repair sessions added or resized
set changed {}
foreach session {eco_setup eco_hold_func eco_hold_shift} {
  set handle [open $build/${session}_changes.txt]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$session changed $name, which is not in the design"
    }
    dict set changed $name $inst
  }
  close $handle
}
puts "eco cells added or resized [dict size $changed]"

# incremental reroute of the touched nets
# Only the nets of added, resized or moved cells are routed again; every other wire stays, the clock
# wires with them, so that the clock arrivals and the extracted delays that the repair sessions saw hold.
# Each touched cell is set at its own place again inside the incremental session so that the global router
# marks its nets, and their old wires are removed before the new guides are made. Nets that a repair
# session's incremental router left without wires are taken too.
if {[dict size $changed]} {
  global_route -start_incremental -allow_congestion
  set touched {}
  dict for {name inst} $changed {
    lassign [$inst getLocation] x y
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
      set first [lindex [$net getITerms] 0]
      if {$first ne ""} {
        set inst [$first getInst]
        lassign [$inst getLocation] x y
        $inst setLocation $x $y
      }
      incr unrouted
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco nets rerouted [dict size $touched], old wires removed $destroyed, nets found without wires $unrouted"
  set handle [open $build/eco_nets.txt w]
  puts $handle [join [lsort [dict keys $touched]] \n]
  close $handle
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
  file delete $build/eco_no_reroute
  save_stage eco_guides
} else {
  # with nothing changed the routed database is kept as it is
  file copy -force $build/route.odb $build/eco_route.odb
  set handle [open $build/eco_no_reroute w]
  puts $handle "no cell added or resized"
  close $handle
  puts "eco: nothing to repair, routed database kept"
}
