source flow/corners.tcl
set corners {slow SS}
open_corners cts
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# global route
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
# After ten rounds a few hundred edges stay over, mostly on M3 and M5. Later rounds took half a minute
# each and still left overflow after twenty-eight, so the rest is left to the detailed router.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route_before

# repair against the routed estimate
# Setup reads worse on global routes than on placement estimates, and the slow corner sees hold misses on
# the crossings where the divided trees arrive late, so both are repaired here before any wire is fixed.
# The incremental route stops on the few edges left over (GRT-0232) unless it too allows congestion.
global_route -start_incremental -allow_congestion
repair_design_all
repair_setup 35
repair_hold 5 0
detailed_placement
mirror_cells
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners global_route

# antennas
# The kit's LEF carries no antenna rules and no diode cell, and the check alone takes minutes, so it runs
# only where a layer has a rule.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers} {
  check_antennas -report_file $reports/route_antennas.txt
  if {[ant::antenna_violation_count] > 0} {
    fail "antenna violations after global routing"
  }
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "route DRC violations $violations"

global_connect
save_stage route
