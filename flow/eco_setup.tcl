source flow/corners.tcl
set corners {slow SS}
open_corners route
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# extracted parasitics of the routed design, from the extraction session
if {![file exists $build/route_extracted.spef]} {
  fail "no parasitics of the routed design"
}
read_spef -corner slow $build/route_extracted.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners eco_setup_before

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# slew, setup and hold at the slow corner on the extracted wires
# Setup is repaired by resizing alone, because new buffers on a critical path would be timed without
# wires. Resizing calls back into the global router, which crashes without a global route in the session.
global_route -start_incremental -allow_congestion
repair_design_all
repair_setup 10 -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_hold 5 5

lock_and_legalize $before_cells
puts "eco setup cells resized or added [write_changed $before_cells $build/eco_setup_changes.txt]"
puts "eco setup wires removed [drop_touched_wires $before_cells]"

report_corners eco_setup
save_stage eco_setup
