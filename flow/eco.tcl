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
# stopped converging (over two million markers at 80% of its first pass), so every signal wire is removed
# and the design is routed again, with the global route settings of the routing stage. Clock wires kept
# from the first route gave 114,000 markers at 60% of the first pass against 12,000 without them, so the
# clock nets are routed again too, and the hold sessions leave margin for the arrivals that this moves.
if {$changed} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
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
