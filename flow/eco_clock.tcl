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
# The leaves are chosen on the routed slews, before the tree nets above them change.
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

# long and heavy tree nets
# The tree builder's estimate of the clock wires was short of the routed ones, and run 23's final layout had
# 60 tree pins above the leaves over the clock slew limit at the slow corner: 297 ps at the end of the
# configuration root gate's 161 um net, 214 ps at the end of a 206 um macro branch feed, and up to 108 ps on
# upper nets that fan out to many buffers. A net with a pin over the aim, on the routed slews, is mended in
# two ways. A load farther than the reach from its driver gets a chain of repeaters along the line to it,
# one every repeat_step or less. A clock buffer that still drives a pin over the aim is swapped in place for
# the strongest clock buffer. Each repeater adds about 28 ps at the slow corner, more than the wire it
# shortens takes off below about 120 um, so a clock buffer's reach is that long; a root gate or port cannot
# be swapped, and its reach is shorter. Run 24's trials: splitting a driver into copies fed from its own
# input net loaded the clock gates ahead of four of them with 40 um more wire each and took the latest
# clk_link register to 437 ps; chains from 75 um on, one repeater every 60 um, took the latest macro clock
# pin from 374.6 to 405.5 ps and the latest clk_fab register from 363.6 to 391.1 ps.
set tree_aim 56.0
set repeat_reach 120.0
set gate_reach 75.0
set repeat_step 80.0
set strong_buffer BUFx24_ASAP7_75t_SL
set tree_changes {}
set tree_log [open $reports/eco_clock_tree.txt w]

proc tree_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "eco clock: no net on the $port port"
  }
  set pending [list [$bterm getNet]]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {[$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

proc new_clock_buffer {name master in_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    fail "eco clock: cannot create $name"
  }
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

set clock_master [[ord::get_db] findMaster $clock_buffer]
# every slew is read before the first edit, since the timer has no parasitics for the edited nets
set tree_nets {}
foreach port {clk_link scan_clk} {
  foreach net [tree_nets $port] {
    set slews {}
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net]} {
      foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set slew [get_property $pin slew_max]
        dict set slews $iterm [expr {[string is double -strict $slew] ? $slew : 0.0}]
      }
    }
    dict set tree_nets [$net getName] [list $net $slews]
  }
}
set tree_index 0
dict for {net_name entry} $tree_nets {
  lassign $entry net slews
  if {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} continue
      set box [[lindex $bterms 0] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      set copyable 0
      set driver_name [[lindex $bterms 0] getName]
    } else {
      set dinst [$driver getInst]
      lassign [$dinst getLocation] dx dy
      set copyable [expr {[regexp {^(BUF|HB)} [[$dinst getMaster] getName]] && [$dinst findITerm A] ne "NULL"}]
      set driver_name [$dinst getName]
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # register and macro pins are the leaf split's
      if {[$inst isBlock] || ([[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]])} {
        set loads {}
        break
      }
      lassign [$inst getLocation] x y
      set slew [expr {[dict exists $slews $iterm] ? [dict get $slews $iterm] : 0.0}]
      set worst [expr {max($worst, $slew)}]
      lappend loads [list $iterm $x $y [microns [expr {abs($x - $dx) + abs($y - $dy)}]] $slew]
    }
    if {![llength $loads]} continue
    set reach [expr {$copyable ? $repeat_reach : $gate_reach}]
    set far {}
    set near {}
    foreach load $loads {
      if {[lindex $load 3] > $reach} {
        lappend far $load
      } else {
        lappend near $load
      }
    }
    # A net with routed slews under the aim is left as it is. The scan clock's nets carry no clock in the
    # functional constraints, so their reach alone decides.
    if {![dict size $slews] || $worst == 0.0} {
      if {![llength $far]} continue
    } elseif {$worst <= $tree_aim} {
      continue
    }
    # repeater chains to the far loads
    foreach load $far {
      lassign $load iterm x y distance
      set count [expr {max(1, int(ceil($distance / $repeat_step)) - 1)}]
      $iterm disconnect
      set feed $net
      for {set i 1} {$i <= $count} {incr i} {
        set fx [expr {$dx + ($x - $dx) * $i / double($count + 1)}]
        set fy [expr {$dy + ($y - $dy) * $i / double($count + 1)}]
        lassign [new_clock_buffer clkbuf_tree_[incr tree_index] $clock_master $feed $fx $fy] inst feed
        dict set tree_changes [$inst getName] $inst
      }
      $iterm connect $feed
      puts $tree_log "$driver_name [$net getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.1f $distance] um, [format %.1f [lindex $load 4]] ps, $count repeaters"
    }
    # a stronger driver for the near loads
    set near_worst [tcl::mathfunc::max 0.0 {*}[lmap load $near {lindex $load 4}]]
    if {$near_worst <= $tree_aim || !$copyable || [[$dinst getMaster] getName] eq $strong_buffer} continue
    set old_master [[$dinst getMaster] getName]
    $dinst swapMaster [[ord::get_db] findMaster $strong_buffer]
    dict set tree_changes $driver_name $dinst
    puts $tree_log "$driver_name [$net getName]: [llength $near] near loads at up to [format %.1f $near_worst] ps, $old_master to $strong_buffer"
  }
}
close $tree_log
puts "eco clock tree cells added or moved [dict size $tree_changes]"

set before_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $leaves [$inst getName]] || [dict exists $tree_changes [$inst getName]]} continue
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

set changed $tree_changes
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
puts "eco clock leaves split [expr {([dict size $changed] - [dict size $tree_changes]) / 2}]"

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
