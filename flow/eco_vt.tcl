source flow/corners.tcl
set corners {slow SS}
open_corners eco_slew_route
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# The rerouted design's own parasitics are read rather than extracted here, because extraction would drop
# the router's patch wires from the database that this session writes.
if {![file exists $build/eco_slew_route.spef]} {
  fail "no parasitics of the rerouted design"
}
read_spef -corner slow $build/eco_slew_route.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners eco_vt_before
puts "eco slew violators after the slew reroute [slew_violations $build/reports/eco_vt_before_slew.txt]"

# last setup misses by threshold swaps
# A cell of another threshold flavour has the same outline and pins, so the swap needs no new wire.
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
# Hold buffers are kept out of it: the swap would turn a delay cell into a plain buffer of another outline.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend hold_buffers [get_cells [$inst getName]]
  }
}
set_dont_touch $hold_buffers
global_route -start_incremental -allow_congestion
repair_setup 12 -sequence vt_swap
unset_dont_touch $hold_buffers
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before_cells $name]} {
    fail "threshold swap added $name"
  }
  if {[dict get $before_cells $name] ne $master} {
    lappend swapped [list $name [dict get $before_cells $name] $master]
  }
}
set handle [open $build/reports/eco_vt_swaps.txt w]
puts $handle [join $swapped \n]
close $handle
puts "eco threshold swaps [llength $swapped]"

report_corners eco
save_stage eco
