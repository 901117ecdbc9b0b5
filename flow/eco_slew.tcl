source flow/corners.tcl
set corners {slow SS}
open_corners eco_route
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file delete $reports/eco_slew_drc.rpt

# parasitics of the rerouted design
if {![file exists $build/eco_route.spef]} {
  fail "no parasitics of the rerouted design"
}
read_spef -corner slow $build/eco_route.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners eco_slew_before
puts "eco slew violators before repair [slew_violations $reports/eco_slew_before_slew.txt]"

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# slew repair on the rerouted wires
# The reroute gives the hold buffers and resized cells new wires after the slow-corner repair has seen
# them (run 13: u_tx_egress.skid_data[5][239]/SI at 336.9 ps), so the slew is repaired once more on this
# extraction and the nets that it touches are routed again. Hold buffers are kept as they are, because
# resizing one would turn a delay cell into a plain buffer.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    lappend hold_buffers [get_cells [$inst getName]]
  }
}
set_dont_touch $hold_buffers
global_route -start_incremental -allow_congestion
repair_design_all
unset_dont_touch $hold_buffers

# nets that the repair left within its margin of the limit
# repair_design buffers a net by its wire estimate and leaves one whose extracted wire is slower, such as
# the net of run 13's u_tx_egress.skid_data[5][239]/SI: 317.6 ps at the SDFHx1 output, which no resize may
# change, and 336.9 ps at the far load. Each such net gets one buffer beside its driver. Pins of the clock
# network are left to the tree (run 23 stopped on a buffer for a clock gate's output). Nets that the repair
# changed still carry their old extracted wire here, so they are left out.
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set repaired [$net getName] 1
    }
  }
}
set slew_target [expr {$slew_limit * (1 - $repair_slew_margin / 100.0)}]
set_max_transition $slew_target [current_design]
with_output_to_variable near_limit {
  report_check_types -max_slew -violators
}
set_max_transition $slew_limit [current_design]
set slow_nets {}
set listed 0
foreach line [split $near_limit \n] {
  if {[string match "*(VIOLATED)" $line]} {
    incr listed
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} continue
  incr listed -1
  if {abs($limit - $slew_target) > 0.01} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    fail "slew report names $name, which is not one pin or port"
  }
  if {[llength [get_pins -quiet $name]] && [sta::is_clock $pin]} continue
  set net [get_nets -of_objects $pin]
  if {[dict exists $repaired [[sta::sta_to_db_net $net] getName]]} continue
  dict set slow_nets [get_full_name $net] [list $net $name]
}
if {$listed} {
  fail "$listed lines of the slew report not read"
}
dict for {name entry} $slow_nets {
  lassign $entry net pin
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL"} {
    fail "net $name of slow pin $pin has no driving instance"
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net $net -buffer_cell $eco_slew_buffer -location [list [microns $x] [microns $y]] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  puts "eco slew buffer after [[$driver getInst] getName], for $pin"
}

lock_and_legalize $before_cells
puts "eco slew cells resized or added [write_changed $before_cells $build/eco_slew_changes.txt]"
puts "eco slew wires removed [drop_touched_wires $before_cells]"

report_corners eco_slew
save_stage eco_slew
