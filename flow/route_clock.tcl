source flow/corners.tcl
set round $::env(CLOCK_ROUND)
set stage route_clock_$round
# One corner a session: with a second corner loaded, run 11's divided clocks read 18 ps early at the slow one.
set corners {slow SS}
open_corners $stage
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# parasitics from the extraction session of this round
set spef $build/${stage}_extracted.spef
if {![file readable $spef]} {
  fail "no parasitics $spef for clock round $round"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# sink arrivals at the slow corner
# Macro clock pins count as sinks, as in the clock report. A register file's write clock launches nothing,
# so the arrival finder leaves it out, and it is taken here at its rising edge.
set clocks {clk_link clk_fab clk_cfg}
set arrivals {}
set sinks {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corner_times} $pins {
    set name [get_full_name $pin]
    dict set arrivals $clock $name [sta::time_sta_ui [dict get $corner_times slow]]
    dict set sinks $name $pin
  }
}
foreach master [::clock_arrival::macros] {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $cells]} continue
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} continue
    dict for {clock corner_times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set arrivals $clock $name [sta::time_sta_ui [dict get $corner_times slow]]
      dict set sinks $name $pin
    }
  }
}
foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no register in $stage"
  }
}

# the clock arrival at a pin at the slow corner, in ps
proc slow_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    fail "no $clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# leaves by clock
# A leaf is the buffer that drives a sink's clock net. Sinks behind a clock gate or a root cell have no leaf
# buffer of their own, so they are measured but never acted on.
set leaves {}
set figures {}
foreach clock $clocks {
  set times [dict values [dict get $arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  dict set figures $clock [list $mean $spread]
  dict for {name time} [dict get $arrivals $clock] {
    set pin [dict get $sinks $name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no clock slew at $name"
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      fail "no driver on the clock net of $name"
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf [dict create clock $clock late -inf slew 0.0]
    }
    if {[dict get $leaves $leaf clock] ne $clock} {
      fail "leaf $leaf drives sinks of [dict get $leaves $leaf clock] and $clock"
    }
    dict set leaves $leaf late [expr {max([dict get $leaves $leaf late], $time - $mean)}]
    dict set leaves $leaf slew [expr {max([dict get $leaves $leaf slew], $slew)}]
  }
}
set worst_slew 0.0
dict for {leaf data} $leaves {
  set worst_slew [expr {max($worst_slew, [dict get $data slew])}]
}

# leaf buffer inputs, against the mean input of their clock's leaves
set inputs {}
dict for {leaf data} $leaves {
  set inst [$block findInst $leaf]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ni [list $clock_buffer $clock_leaf_buffer]} continue
  set clock [dict get $data clock]
  dict set leaves $leaf input [slow_arrival [get_pins $leaf/A] $clock]
  dict lappend inputs $clock [dict get $leaves $leaf input]
}
set input_means {}
dict for {clock times} $inputs {
  dict set input_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# setup at the slow corner
set setup_ends [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set setup_tns 0.0
foreach path_end $setup_ends {
  set setup_tns [expr {$setup_tns + [sta::time_sta_ui [$path_end slack]]}]
}
set setup_wns [worst_slack slow max]

# figures of this round
set drc_file $build/${stage}_drc.txt
set violations 0
if {$round > 0} {
  if {![file readable $drc_file]} {
    fail "no DRC count $drc_file for clock round $round"
  }
  set handle [open $drc_file]
  set violations [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $violations]} {
    fail "unread DRC count in $drc_file"
  }
}
if {$round == 0} {
  set summary [open $reports/route_clock.txt w]
} else {
  set summary [open $reports/route_clock.txt a]
}
puts $summary "round $round"
puts $summary [format "%-9s %8s %10s" clock "mean ps" "spread ps"]
foreach clock $clocks {
  lassign [dict get $figures $clock] mean spread
  puts $summary [format "%-9s %8.1f %10.1f" $clock $mean $spread]
}
puts $summary [format "worst sink clock slew %.1f ps" $worst_slew]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing (slow)" $setup_wns $setup_tns [llength $setup_ends]]
puts $summary "detailed route DRC violations $violations"
puts [format "clock round %d: clk_link spread %.1f, clk_fab spread %.1f, clk_cfg spread %.1f, slew %.1f, setup WNS %.1f ps" \
  $round [lindex [dict get $figures clk_link] 1] [lindex [dict get $figures clk_fab] 1] [lindex [dict get $figures clk_cfg] 1] \
  $worst_slew $setup_wns]

# leaves acted on in the last round, after
if {$round > 0} {
  set previous [expr {$round - 1}]
  set handle [open $build/route_clock_${previous}_actions.txt]
  set actions [split [string trim [read $handle]] \n]
  close $handle
  puts $summary [format "%-40s %-8s %-28s %12s %12s %12s %12s" "leaf (round $previous)" clock action \
    "late before" "late after" "slew before" "slew after"]
  foreach line $actions {
    if {[llength $line] != 5} {
      fail "unread action line '$line'"
    }
    lassign $line leaf clock action late slew
    if {![dict exists $leaves $leaf]} {
      fail "leaf $leaf of round $previous drives no sink"
    }
    puts $summary [format "%-40s %-8s %-28s %12.1f %12.1f %12.1f %12.1f" $leaf $clock $action $late \
      [dict get $leaves $leaf late] $slew [dict get $leaves $leaf slew]]
  }
}

# Each round is judged by how far the domains' spreads and the worst clock slew stand over their aims. A round
# that does not lower that by 1 ps, or that leaves a DRC violation, is dropped with every later one, and the
# database of the round before it is kept.
# Clock slew is aimed 5 ps under the bar, as at the typical corner, so 58 ps against the slow corner's 63 ps.
set spread_aim 70.0
set slew_aim 58.0
set excess [expr {max(0.0, $worst_slew - $slew_aim)}]
foreach clock $clocks {
  set excess [expr {$excess + max(0.0, [lindex [dict get $figures $clock] 1] - $spread_aim)}]
}
set handle [open $build/${stage}_excess.txt w]
puts $handle $excess
close $handle
puts $summary [format "excess over the aims %.1f ps" $excess]

proc stop_at {best reason} {
  puts $::summary "stop: $reason, round $best kept"
  close $::summary
  set handle [open $::build/route_clock_best.txt w]
  puts $handle $best
  close $handle
  puts "clock rounds stop: $reason, round $best kept"
  exit 0
}

if {$round > 0} {
  set handle [open $build/route_clock_[expr {$round - 1}]_excess.txt]
  set last_excess [string trim [read $handle]]
  close $handle
  if {$violations > 0} {
    stop_at [expr {$round - 1}] "round $round left $violations DRC violations"
  }
  if {$excess > $last_excess - 1.0} {
    stop_at [expr {$round - 1}] [format "round %d took the excess from %.1f to %.1f ps" $round $last_excess $excess]
  }
}
set last_round [expr {[info exists ::env(CLOCK_ROUNDS)] ? $::env(CLOCK_ROUNDS) : 3}]
if {$round >= $last_round} {
  stop_at $round "last round"
}

# leaves that stand out
# A leaf is late when its latest sink is more than half the spread aim after its clock's mean, so that
# leaves kept within that band on both sides hold the domain to the aim, and the crossings too while the
# root gates keep the three means together.
set late_limit [expr {$spread_aim / 2}]
set marked {}
dict for {leaf data} $leaves {
  if {![dict exists $data input]} continue
  if {[dict get $data late] > $late_limit || [dict get $data slew] > $slew_aim} {
    lappend marked [list $leaf [dict get $data late]]
  }
}
if {![llength $marked]} {
  stop_at $round "no leaf stands out"
}

# centre of a net's sinks, in database units
proc sink_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      fail "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    fail "no sinks on [$net getName]"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the clock gate or root cell above a clock net, through the tree's buffers
proc gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# actions
# A leaf whose buffer input is itself late by more than half its lateness sits at the end of a late feed.
# Where two or more such leaves share a feed, the late stage is the feed's driver: it moves to the centre of
# its leaves when it stands more than 10 um from it, and a BUFx12 becomes a BUFx16f. In run 17 one level-5
# buffer 40 um east of its ten leaves made all ten 33 to 37 ps late at their inputs; the stage then moved each
# leaf halfway towards that feed, which lengthened the leaves' own wires (clock slew from 32 up to 93.6 ps)
# and left them 3 ps less late on average, so the halfway move is no longer made.
# A lone late leaf moves to the feed of an on-time leaf whose driver is nearer. Otherwise the delay is the
# leaf's own stage: a BUFx12 becomes a BUFx16f, and a BUFx16f more than 10 um from the centre of its sinks
# moves there. Clock slew over the aim is treated as a late stage.
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
set large_master [[ord::get_db] findMaster $clock_leaf_buffer]
set touched_cells {}
set touched_nets {}
set action_lines {}
set centre_limit [dbu 10]

set late_feeds {}
foreach entry $marked {
  set leaf [lindex $entry 0]
  set data [dict get $leaves $leaf]
  set late [dict get $data late]
  set input_late [expr {[dict get $data input] - [dict get $input_means [dict get $data clock]]}]
  if {$late > $late_limit && $input_late > $late / 2} {
    set feed [[[$block findInst $leaf] findITerm A] getNet]
    dict lappend late_feeds [$feed getName] $leaf
  }
}
set handled {}
foreach feed_name [lsort [dict keys $late_feeds]] {
  set feed_leaves [lsort [dict get $late_feeds $feed_name]]
  if {[llength $feed_leaves] < 2} continue
  set feed [$block findNet $feed_name]
  set feed_driver [[$feed getFirstOutput] getInst]
  set master [[$feed_driver getMaster] getName]
  if {$master ni [list $clock_buffer $clock_leaf_buffer]} continue
  set changes {}
  lassign [sink_centre $feed] x y
  set away [distance $feed_driver $x $y]
  if {$away > $centre_limit} {
    $feed_driver setLocation $x $y
    lappend changes [format "moved %.1f um" [expr {double($away) / [$block getDbUnitsPerMicron]}]]
  }
  if {$master eq $clock_buffer} {
    $feed_driver swapMaster $large_master
    lappend changes "to $clock_leaf_buffer"
  }
  if {![llength $changes]} continue
  set driver_name [$feed_driver getName]
  set action "feed driver $driver_name [join $changes {, }]"
  puts "feed $feed_name of [llength $feed_leaves] late leaves: $driver_name [join $changes {, }]"
  dict set touched_cells $driver_name $feed_driver
  dict set touched_nets $feed_name $feed
  set upper [[$feed_driver findITerm A] getNet]
  dict set touched_nets [$upper getName] $upper
  foreach leaf $feed_leaves {
    dict set handled $leaf 1
    set data [dict get $leaves $leaf]
    lappend action_lines [list $leaf [dict get $data clock] $action [format %.1f [dict get $data late]] \
      [format %.1f [dict get $data slew]]]
  }
}

foreach entry [lsort -real -decreasing -index 1 $marked] {
  set leaf [lindex $entry 0]
  if {[dict exists $handled $leaf]} continue
  set data [dict get $leaves $leaf]
  set clock [dict get $data clock]
  set late [dict get $data late]
  set inst [$block findInst $leaf]
  set feed [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set input_late [expr {[dict get $data input] - [dict get $input_means $clock]}]
  set action ""
  if {$late > $late_limit && $input_late > $late / 2} {
    set feed_driver [[$feed getFirstOutput] getInst]
    lassign [$feed_driver getLocation] feed_x feed_y
    set best_feed NULL
    set best_distance [distance $inst $feed_x $feed_y]
    dict for {other other_data} $leaves {
      if {$other eq $leaf || [dict get $other_data clock] ne $clock || ![dict exists $other_data input]} continue
      if {[dict get $other_data input] > [dict get $input_means $clock] || [dict get $other_data late] > $late_limit / 2} continue
      set other_feed [[[$block findInst $other] findITerm A] getNet]
      if {$other_feed eq $feed || [dict exists $touched_nets [$other_feed getName]]} continue
      # A feed below another clock gate would change what the leaf's registers load. Run 14 moved two
      # leaves of a gated transmit skid bank onto the ungated clk_link tree, and 40 registers lost their
      # enable (sign-off's equivalence check).
      if {[gate_above $other_feed] ne [gate_above $feed]} continue
      lassign [[[$other_feed getFirstOutput] getInst] getLocation] x y
      set other_distance [distance $inst $x $y]
      if {$other_distance < $best_distance - [dbu 20]} {
        set best_feed $other_feed
        set best_distance $other_distance
      }
    }
    if {$best_feed ne "NULL"} {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $best_feed
      dict set touched_nets [$best_feed getName] $best_feed
      set action "feed [[[$best_feed getFirstOutput] getInst] getName]"
    }
  }
  # A late leaf that cannot change its feed is treated as a late stage: run 14's second round left a leaf
  # that the first round had moved halfway to its feed at 71.3 ps of clock slew, with nothing done.
  if {$action eq "" && [[$inst getMaster] getName] eq $clock_buffer} {
    $inst swapMaster $large_master
    set action "to $clock_leaf_buffer"
  } elseif {$action eq ""} {
    lassign [sink_centre $output] x y
    if {[distance $inst $x $y] > $centre_limit} {
      $inst setLocation $x $y
      set action "to sink centre"
    }
  }
  if {$action eq ""} {
    puts [format "leaf %s (%s) late %.1f ps, slew %.1f ps: nothing to change" $leaf $clock $late [dict get $data slew]]
    continue
  }
  puts [format "leaf %s (%s) late %.1f ps, input %+.1f ps, slew %.1f ps: %s" $leaf $clock $late $input_late \
    [dict get $data slew] $action]
  dict set touched_cells $leaf $inst
  dict set touched_nets [$feed getName] $feed
  dict set touched_nets [$output getName] $output
  lappend action_lines [list $leaf $clock $action [format %.1f $late] [format %.1f [dict get $data slew]]]
}
if {![dict size $touched_cells]} {
  stop_at $round "no leaf that stands out can be changed"
}
set handle [open $build/${stage}_actions.txt w]
puts $handle [join $action_lines \n]
close $handle

# legalise the touched leaves alone
foreach name [dict keys $touched_cells] {
  dict unset before_cells $name
  [dict get $touched_cells $name] setPlacementStatus PLACED
}
lock_and_legalize $before_cells

# reroute of the touched clock nets
set destroyed 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "clock round $round: [dict size $touched_cells] leaves changed, [dict size $touched_nets] clock nets to reroute, $destroyed wires removed"
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/${stage}_congestion.rpt
dict for {name net} $touched_nets {
  if {![llength [$net getGuides]]} {
    fail "clock round $round: $name has no guides after the global route"
  }
}
close $summary
save_stage route_clock_guides
