source flow/corners.tcl
set corners {slow SS}
open_corners eco_slew_route
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

if {![file exists $build/eco_slew_route.spef]} {
  fail "no parasitics of the rerouted design"
}
read_spef $build/eco_slew_route.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# wide clock leaves
# A leaf buffer whose registers spread far along one edge (the mac_tx output register, 70 um wide in run 23)
# leaves its farthest clock pins over the clock slew limit, and a larger buffer does not help against the
# wire. Such a leaf is split in two along its longer side: the buffer keeps the nearer half and a copy of it,
# fed from the same net, takes the other, each placed at the centre of its half.
set slew_aim 60.0
set leaves {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_aim} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getInst] isBlock]} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  dict set leaves [$leaf getName] $leaf
}

set before_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $leaves [$inst getName]]} continue
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

set changed {}
set handle [open $reports/eco_clock_splits.txt w]
dict for {name leaf} $leaves {
  set out_net [[$leaf findITerm Y] getNet]
  set in_net [[$leaf findITerm A] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 4} {
    fail "clock leaf $name over the slew aim with only [llength $sinks] sinks"
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  set copy_name ${name}_split
  set copy [odb::dbInst_create $block [$leaf getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block clknet_${copy_name}]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $in_net
  [$copy findITerm Y] connect $copy_net
  foreach sink $second {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {inst group} [list $leaf $first $copy $second] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  dict set changed $name $leaf
  dict set changed $copy_name $copy
  puts $handle "$name [llength $sinks] sinks, [format %.1f [microns $width]] x [format %.1f [microns $height]] um, [llength $second] to $copy_name"
}
close $handle
puts "eco clock leaves split [expr {[dict size $changed] / 2}]"

if {[dict size $changed]} {
  lock_and_legalize $before_cells
}

# reroute of the split leaves' nets, as the ECO reroutes its own
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco clock nets rerouted [dict size $touched]"
set handle [open $build/eco_clock_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $build/eco_clock_changes.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle

if {[dict size $touched]} {
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/eco_clock_congestion.rpt
  dict for {name net} $touched {
    if {![llength [$net getGuides]]} {
      fail "eco clock: [$net getName] has no guides after the global route"
    }
  }
  file delete $build/eco_clock_no_reroute
  save_stage eco_clock_guides
} else {
  file copy -force $build/eco_slew_route.odb $build/eco_clock_route.odb
  file copy -force $build/eco_slew_route.spef $build/eco_clock_route.spef
  set handle [open $build/eco_clock_no_reroute w]
  puts $handle "no clock leaf over the slew aim"
  close $handle
}
