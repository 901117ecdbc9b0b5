source flow/corners.tcl
set corners {fast FF}
# The ECO routes twice: once after the setup and hold sessions, and once after the slew repair on the
# first reroute's extraction. Each reroute names its routed input, the database it starts from and the
# sessions whose changes it routes.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "eco"}]
set sources {
  eco {route eco_hold_shift {eco_setup eco_hold_func eco_hold_shift}}
  eco_slew {eco_route eco_slew {eco_slew}}
}
if {![dict exists $sources $reroute]} {
  fail "unknown reroute $reroute"
}
lassign [dict get $sources $reroute] routed input sessions
open_corners $input
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file delete $reports/${reroute}_drc.rpt

# instances that the repair sessions added or resized
set changed {}
foreach session $sessions {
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
puts "$reroute cells added or resized [dict size $changed]"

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
  puts "$reroute nets rerouted [dict size $touched], old wires removed $destroyed, other nets found without wires $unrouted"
  set handle [open $build/${reroute}_nets.txt w]
  puts $handle [join [lsort [dict keys $touched]] \n]
  close $handle
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/${reroute}_congestion.rpt
  set unguided 0
  dict for {name net} $touched {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided} {
    fail "$reroute: $unguided touched nets without guides after the global route"
  }
  file delete $build/${reroute}_no_reroute
  save_stage ${reroute}_guides
} else {
  # with nothing changed the routed database is kept as it is
  file copy -force $build/$routed.odb $build/${reroute}_route.odb
  set handle [open $build/${reroute}_no_reroute w]
  puts $handle "no cell added or resized"
  close $handle
  puts "$reroute: nothing to repair, routed database kept"
}
