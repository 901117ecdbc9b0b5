source flow/corners.tcl
set corners {fast FF}
open_corners cts
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
time_register_paths_at_link_period
puts "shift hold repair leaves register paths to [keep_hold_repair_off_register_paths] functional data pins to the functional session"

# hold repair of the shift paths at the fast corner
# Every register shifts on scan_clk through the same tree, so a chain link between two leaves can miss hold
# where the functional constraints see no path at all.
set before_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
# The shift constraints give each held input 40 ps more setup room than its functional budget, and the
# setup margin here takes it back.
derate_setup_to_slow
repair_hold_keep_setup 5 50
unset_timing_derate
puts "shift hold cells added or resized [write_changed $before_cells $build/cts_shift_changes.txt]"
detailed_placement
mirror_cells
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners cts_shift
check_constraints
save_stage cts
