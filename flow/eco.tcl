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

# detailed route of the ECO
# On run 10's database the detailed router stopped in its first pass with DRT-1231 on a pin of a net that
# the ECO had not touched: a new cell beside it took the pin's access. The wires of such nets are removed
# too and the router runs again, up to five times.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      fail "eco detailed route: $message"
    }
    foreach {match pin} $pins {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        fail "eco detailed route: unread pin $pin"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
        fail "eco detailed route: no pin $pin in the design"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "eco detailed route: $pin has no access point and no wire to remove"
      }
      odb::dbWire_destroy [$net getWire]
      puts "eco detailed route attempt $attempt: $pin has no access point, wires of [$net getName] removed"
    }
  }
  fail "eco detailed route: pins without access points after five attempts"
}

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
  eco_detailed_route $reports/eco_drc.rpt
  puts "eco DRC violations [detailed_route_num_drvs]"

  # database before extraction, which drops the router's patch wires
  global_connect
  save_stage eco_route
} else {
  file copy -force $build/route.odb $build/eco_route.odb
  puts "eco: nothing to repair, routed database kept"
}

# timing of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_route.spef
read_spef -corner fast $build/eco_route.spef
report_tree eco_route
report_corners eco_route
