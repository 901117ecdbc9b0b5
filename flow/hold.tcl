source flow/corners.tcl
set corners {fast FF}
open_corners clock
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# hold repair at the fast corner
derate_setup_to_slow
repair_hold_keep_setup 5 10
unset_timing_derate
detailed_placement
mirror_cells
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree cts
report_corners cts
check_constraints
save_stage cts
