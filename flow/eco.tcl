source flow/corners.tcl
set corners {fast FF}
open_corners eco_hold_shift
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

# reroute of the touched nets
# Only the nets of added or resized cells lose their wires; every other wire stays, the clock wires with
# them, so that the clock arrivals and the extracted delays that the repair sessions saw hold. An
# incremental global route gave no guides to the nets that the repair sessions had made (run 10's first
# reroute left 514 of them without wires), so the whole design is routed globally again, for guides, and
# the detailed router then routes the nets without wires and keeps the others' wires.
if {[dict size $changed]} {
  set touched {}
  dict for {name inst} $changed {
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
  puts "eco nets rerouted [dict size $touched], old wires removed $destroyed, other nets found without wires $unrouted"
  set handle [open $build/eco_nets.txt w]
  puts $handle [join [lsort [dict keys $touched]] \n]
  close $handle
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/eco_congestion.rpt
  set unguided 0
  dict for {name net} $touched {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided} {
    fail "eco: $unguided touched nets without guides after the global route"
  }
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
