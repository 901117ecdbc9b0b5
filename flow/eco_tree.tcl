source flow/corners.tcl
# Clock tree touch-up on the routed database after the ECO clock stage, at the slow corner.
#
# The clock stage mends tree nets by their routed slews before its own edits, and those edits change the
# nets above them: in run 26 a split's copy, placed among its loads 65 um from its driver, left that driver's
# net at 78.0 ps, and a wide leaf's copy added a load to its parent (67.8 ps). Nets that the stage could not
# mend stayed too: the macro branch feed delaynet_2_clk_link (104.0 ps at 85 um), whose registers arrive too
# late for a repeater. Here every tree net is judged on the routed slews of the stage's result, and a net
# with a pin over the aim gets moves that shorten its longest wire:
#   - its driver, a buffer, moves towards the centre of its loads, as far as its own input net allows;
#   - a buffer load beyond the pull reach, or beyond pull_share of the farthest load's distance, moves
#     towards the driver, as far as its own output net allows;
#   - a driver smaller than the strongest clock buffer is swapped for it.
# Each move is judged on the placement estimate of the nets that it changes, scaled net by net by the ratio
# of routed to estimated slew before any move, and kept only where the worst of those nets falls, none that
# was under the aim goes over it, and no clock's earliest or latest sink moves out by more than
# arrival_room. The moved cells are legalized with every other cell locked, and their nets are routed again.
set corners {slow SS}
open_corners eco_clock_route
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

if {![file exists $build/eco_clock_route.spef]} {
  fail "no parasitics of the clock stage's result"
}
read_spef $build/eco_clock_route.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# The aim is the specification's 60 ps bar at the typical corner, judged here at the slow corner, whose tree
# slews ran 1.8 to 5.0% above the typical corner's on run 26's layout (104.0 against 102.2 ps at
# clkbuf_branch_7/A, 67.8 against 64.6 ps at clkbuf_leaf_27__50976_/A): 61.5 ps at the slow corner. An aim
# of 59 ps also moved nets that met both corners' bars, and their resistance-aware reroute made their
# branches faster, which took the clk_link spread to 85.5 ps (run 27's record).
set tree_aim 61.5
# A net that a move lengthens must stay this far under the aim on the estimate: the ICGx2 net _50976_ was
# predicted at 49.8 ps and routed at 60.9 and 64.9 ps in two trials.
set lengthened_margin 12.0
set pull_reach 45.0
set pull_share 0.7
# A move is declined where it takes a clock's earliest or latest sink more than this beyond its place before
# the moves: in a trial without this guard, the moves took the latest clk_link sink from 381.7 to 396.5 ps
# on the estimate.
set arrival_room 2.0
set strong_buffer BUFx24_ASAP7_75t_SL
set step_fraction 0.1

# the tree nets below the clock ports, each once, through buffers and the clock pins of clock gates
proc tree_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "eco tree: no net on the $port port"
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

set tree {}
foreach port {clk_link scan_clk} {
  foreach net [tree_nets $port] {
    dict set tree [$net getName] $net
  }
}

# worst slew over a tree net's load pins, in ps
proc net_slew {net} {
  set worst 0.0
  set sta_net [get_nets -quiet [$net getName]]
  if {![llength $sta_net]} {
    return $worst
  }
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}

# routed slews, then the placement estimate of the same nets
set routed {}
dict for {name net} $tree {
  dict set routed $name [net_slew $net]
}
estimate_parasitics -placement
set scale {}
dict for {name net} $tree {
  set estimate [net_slew $net]
  set routed_slew [dict get $routed $name]
  dict set scale $name [expr {$estimate > 1.0 ? max(0.8, min(2.0, $routed_slew / $estimate)) : 1.0}]
}

# predicted slew of a tree net at the current placement
proc predicted {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0.0
  }
  return [expr {[net_slew $net] * [dict get $::scale $name]}]
}

# the tree nets that a cell's move changes: its output net and, for a buffer, its input net
proc moved_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::tree [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# Manhattan distance in um between two points in database units
proc distance {x1 y1 x2 y2} {
  return [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# load pins, farthest from a point first
proc by_distance {x y a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  return [expr {([distance $bx $by $x $y] > [distance $ax $ay $x $y]) - ([distance $bx $by $x $y] < [distance $ax $ay $x $y])}]
}

# earliest, mean and latest sink arrival of each clock at the slow corner, in ps, as a dict of lists
proc arrival_bounds {} {
  sta::worst_slack_cmd max
  set bounds {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    set times {}
    dict for {pin corner_times} $pins {
      lappend times [sta::time_sta_ui [dict get $corner_times slow]]
    }
    dict set bounds $clock [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $bounds
}

proc arrival_summary {bounds} {
  set lines {}
  dict for {clock entry} $bounds {
    lassign $entry earliest mean latest count
    lappend lines [format "%-9s %6d sinks, earliest %6.1f, mean %6.1f, latest %6.1f ps" $clock $count $earliest $mean $latest]
  }
  return $lines
}

# whether every clock's sinks still lie within arrival_room of the earliest and latest before the moves
proc arrivals_kept {bounds} {
  dict for {clock entry} $bounds {
    lassign $entry earliest mean latest
    lassign [dict get $::arrivals_before $clock] earliest0 mean0 latest0
    if {$latest > $latest0 + $::arrival_room || $earliest < $earliest0 - $::arrival_room} {
      return 0
    }
  }
  return 1
}

# Tries a change made by the script 'apply' and undone by 'undo' on the nets 'names': kept if the worst
# predicted slew over them falls by at least 0.3 ps and no net under the aim goes over it.
proc try_change {names apply undo label} {
  set before {}
  foreach name $names {
    dict set before $name [expr {[dict exists $::current $name] ? [dict get $::current $name] : [predicted $name]}]
  }
  uplevel #0 $apply
  estimate_parasitics -placement
  set after {}
  foreach name $names {
    dict set after $name [predicted $name]
  }
  set worst_before [tcl::mathfunc::max {*}[dict values $before]]
  set worst_after [tcl::mathfunc::max {*}[dict values $after]]
  set broken 0
  foreach name $names {
    if {[dict get $before $name] <= $::tree_aim && [dict get $after $name] > $::tree_aim} {
      set broken 1
    }
    if {[dict get $after $name] > [dict get $before $name] && [dict get $after $name] > $::tree_aim - $::lengthened_margin} {
      set broken 1
    }
  }
  set summary [join [lmap name $names {format "%s %.1f -> %.1f" $name [dict get $before $name] [dict get $after $name]}] ", "]
  if {$broken || $worst_after > $worst_before - 0.3} {
    uplevel #0 $undo
    estimate_parasitics -placement
    puts $::tree_log "$label: declined ($summary)"
    return 0
  }
  set bounds [arrival_bounds]
  if {![arrivals_kept $bounds]} {
    uplevel #0 $undo
    estimate_parasitics -placement
    puts $::tree_log "$label: declined for the sink arrivals ($summary; [join [arrival_summary $bounds] {; }])"
    return 0
  }
  dict for {name slew} $after {
    dict set ::current $name $slew
  }
  puts $::tree_log "$label: kept ($summary)"
  return 1
}

set current $routed
set changes {}
set tree_log [open $reports/eco_tree.txt w]
set arrivals_before [arrival_bounds]
set strong_master [[ord::get_db] findMaster $strong_buffer]

# nets over the aim, worst first
set bad {}
dict for {name slew} $routed {
  if {$slew > $tree_aim} {
    lappend bad [list $name $slew]
  }
}
set bad [lsort -real -decreasing -index 1 $bad]
puts $tree_log "tree nets [dict size $tree], over the aim of $tree_aim ps on the routed slews [llength $bad]"
foreach entry $bad {
  lassign $entry name slew
  puts $tree_log [format "%s routed %.1f ps" $name $slew]
}

foreach entry $bad {
  lassign $entry name slew
  set net [dict get $tree $name]
  if {[dict get $current $name] <= $tree_aim} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set dinst [$driver getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue

  # the driver towards the centre of its loads
  if {[is_buffer $dinst] && ![dict exists $changes [$dinst getName]]} {
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$dinst getLocation] x0 y0
    set names [moved_nets $dinst]
    # the farthest step first, then shorter ones
    for {set f 1.0} {$f > 0.05} {set f [expr {$f - 0.2}]} {
      set x [expr {round($x0 + ($cx - $x0) * $f)}]
      set y [expr {round($y0 + ($cy - $y0) * $f)}]
      if {[distance $x $y $x0 $y0] < 3.0} break
      set label [format "%s %s: driver %s moved %.1f um towards its loads' centre" $name [$dinst getName] [$dinst getName] [distance $x $y $x0 $y0]]
      if {[try_change $names [list $dinst setLocation $x $y] [list $dinst setLocation $x0 $y0] $label]} {
        dict set changes [$dinst getName] $dinst
        break
      }
    }
  }
  if {[dict get $current $name] <= $tree_aim} continue

  # buffer loads beyond the pull reach, or beyond pull_share of the farthest load, towards the driver
  lassign [$dinst getLocation] dx dy
  set farthest 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x0 y0
    set farthest [expr {max($farthest, [distance $x0 $y0 $dx $dy])}]
  }
  set reach [expr {min($pull_reach, $pull_share * $farthest)}]
  foreach iterm [lsort -command [list by_distance $dx $dy] $loads] {
    set linst [$iterm getInst]
    if {![is_buffer $linst] || [dict exists $changes [$linst getName]]} continue
    lassign [$linst getLocation] x0 y0
    set far [distance $x0 $y0 $dx $dy]
    if {$far <= $reach} continue
    set names [moved_nets $linst]
    for {set f [expr {max(0.15, ($far - $reach) / $far)}]} {$f > 0.05} {set f [expr {$f * 0.6}]} {
      set x [expr {round($x0 + ($dx - $x0) * $f)}]
      set y [expr {round($y0 + ($dy - $y0) * $f)}]
      if {[distance $x $y $x0 $y0] < 3.0} break
      set label [format "%s %s: load %s at %.1f um moved %.1f um towards the driver" $name [$dinst getName] [$linst getName] $far [distance $x $y $x0 $y0]]
      if {[try_change $names [list $linst setLocation $x $y] [list $linst setLocation $x0 $y0] $label]} {
        dict set changes [$linst getName] $linst
        break
      }
    }
  }
  if {[dict get $current $name] <= $tree_aim} continue

  # a stronger driver
  if {[is_buffer $dinst] && [[$dinst getMaster] getName] ne $strong_buffer} {
    set old [$dinst getMaster]
    set label "$name [$dinst getName]: driver [$old getName] to $strong_buffer"
    if {[try_change [moved_nets $dinst] [list $dinst swapMaster $strong_master] [list $dinst swapMaster $old] $label]} {
      dict set changes [$dinst getName] $dinst
    }
  }
}

set left 0
dict for {name slew} $current {
  if {$slew > $tree_aim} {
    incr left
    puts $tree_log [format "%s predicted %.1f ps after the moves, over the aim" $name $slew]
  }
}
puts $tree_log "cells moved or swapped [dict size $changes], nets predicted over the aim [expr {$left}]"
puts $tree_log "sink arrivals on the placement estimate before the moves"
puts $tree_log [join [arrival_summary $arrivals_before] \n]
puts $tree_log "sink arrivals on the placement estimate after the moves"
puts $tree_log [join [arrival_summary [arrival_bounds]] \n]
close $tree_log
puts "eco tree cells moved or swapped [dict size $changes], nets predicted over the aim $left"

# legalization of the moved cells, every other cell locked, and the reroute of their nets
set before_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $changes [$inst getName]]} continue
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
set touched {}
dict for {name inst} $changes {
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set intended {}
dict for {name inst} $changes {
  dict set intended $name [$inst getLocation]
}
if {[dict size $changes]} {
  lock_and_legalize $before_cells
}
set handle [open $reports/eco_tree.txt a]
dict for {name inst} $changes {
  lassign [dict get $intended $name] x0 y0
  lassign [$inst getLocation] x y
  puts $handle [format "%s legalized %.1f um from its aimed place" $name [distance $x $y $x0 $y0]]
}
close $handle
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco tree nets rerouted [dict size $touched]"
set handle [open $build/eco_tree_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $build/eco_tree_changes.txt w]
puts $handle [join [lsort [dict keys $changes]] \n]
close $handle

# On the routed database the global router does not keep a rerouted clock net to the clock layers: in run
# 27's trial of this stage its guides for clknet_1_0_0_link_clock_regs held about 56 um of M2 and 55 um of
# M3 boxes, where the net had run on M4 to M7, and the routed net read 124.7 ps. With -resistance_aware the
# same net's guides lie on M6 and M7 but for its pin stacks, so this route is resistance-aware.
if {[dict size $touched]} {
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -allow_congestion -resistance_aware -congestion_iterations 10 -congestion_report_file $reports/eco_tree_congestion.rpt
  dict for {name net} $touched {
    if {![llength [$net getGuides]]} {
      fail "eco tree: [$net getName] has no guides after the global route"
    }
  }
  file delete $build/eco_tree_no_reroute
  save_stage eco_tree_guides
} else {
  file copy -force $build/eco_clock_route.odb $build/eco_tree_route.odb
  file copy -force $build/eco_clock_route.spef $build/eco_tree_route.spef
  set handle [open $build/eco_tree_no_reroute w]
  puts $handle "no tree cell moved"
  close $handle
}
