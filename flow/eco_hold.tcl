source flow/corners.tcl
# Hold is judged at the fast corner alone, once for each mode, after the setup session at the slow one.
set corners {fast FF}
set mode $::env(ECO_MODE)
set stages {func {eco_setup eco_hold_func} shift {eco_hold_func eco_hold_shift}}
lassign [dict get $stages $mode] input output
open_corners $input
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${output}_before.spef
read_spef -corner fast $build/${output}_before.spef
report_corners ${output}_before

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# functional hold repair away from the slow corner's critical paths
# A shift-mode buffer drives only the scan input that it delays, so the shift session keeps every net open.
set critical {}
if {$mode eq "func"} {
  set handle [open $build/eco_critical_nets.txt]
  foreach name [split [string trim [read $handle]] \n] {
    set net [get_nets -quiet $name]
    if {[llength $net]} {
      lappend critical $net
    }
  }
  close $handle
}
if {[llength $critical]} {
  set_dont_touch $critical
}
# The reroute that follows moves the clock wires too. On run 8's database it took fast-corner hold from
# +5 ps to -16.9 ps, so the margin here is 12 ps.
global_route -start_incremental -allow_congestion
repair_hold 12 0
if {[llength $critical]} {
  unset_dont_touch $critical
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco $mode hold cells added or resized $changed"
lock_and_legalize $before_cells
set handle [open $build/${output}_changes.txt w]
puts $handle $changed
close $handle

report_corners $output
save_stage $output
