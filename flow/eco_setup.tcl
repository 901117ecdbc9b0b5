source flow/corners.tcl
set corners {slow SS}
open_corners route
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# extracted parasitics
# The extraction drops the router's patch wires from this session's copy, which the full reroute after the
# hold sessions makes good.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_setup.spef
read_spef -corner slow $build/eco_setup.spef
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

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco setup cells resized or added $changed"
lock_and_legalize $before_cells
set changes [open $build/eco_setup_changes.txt w]
puts $changes $changed
close $changes

# nets of paths within 20 ps of a setup miss
# The hold sessions run at the fast corner, where these paths have slack to spare, so their nets are kept
# from hold buffers there.
set critical {}
foreach path_end [find_timing_paths -path_delay max -slack_max 20 -group_path_count 20000 -endpoint_path_count 1] {
  foreach point [[$path_end path] pins] {
    if {$point eq "NULL" || [get_property $point is_port]} continue
    set net [get_nets -quiet -of_objects $point]
    if {$net ne "NULL" && [llength $net]} {
      dict set critical [get_full_name $net] 1
    }
  }
}
set handle [open $build/eco_critical_nets.txt w]
puts $handle [join [dict keys $critical] \n]
close $handle
puts "eco nets on critical paths [dict size $critical]"

report_corners eco_setup
save_stage eco_setup
