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

set changed 0
foreach session {eco_setup eco_hold_func eco_hold_shift} {
  set handle [open $build/${session}_changes.txt]
  incr changed [string trim [read $handle]]
  close $handle
}
puts "eco cells added or resized $changed"

# reroute
# With nothing changed the routed database is kept as it is, since the repair sessions' copies have lost
# their patch wires to the extraction.
# A detailed route over the old wires of nets that an incremental global route had given new guides
# stopped converging (over two million markers at 80% of its first pass), so every data wire is removed
# and the design is routed again, with the global route settings of the routing stage. The clock wires
# stay: rerouted, they moved the fast-corner arrivals by up to 25 ps and undid the hold repair.
proc clock_nets {} {
  set found {}
  set pending {}
  foreach port {clk_link scan_clk} {
    lappend pending [[$::block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin ne "CLK"} continue
      if {![regexp {^(BUF|INV|ICG|AO22)} $master]} continue
      if {[string match AO22* $master] && [lsearch -exact $::root_clock_cells [$inst getName]] < 0} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

if {$changed} {
  set clocks [clock_nets]
  puts "eco clock nets kept [dict size $clocks]"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clocks [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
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
