source flow/corners.tcl
# Each corner gets a session of its own, because with both loaded the divided clocks take the slow
# latency up to their gates at the fast corner too, which shows hold misses that are not there.
set corners {slow SS}
open_corners place
read_constraints constraints/func.sdc
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers, so their
# pins are joined to the register tree's leaves once it is built.
set macro_clock_pins {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}

# clock tree
# The root cells stay where the floorplan put them, but the builder must be able to buffer their input net.
# The tree is built of SLVT buffers, which took about 40 ps off an LVT tree's insertion delay at the slow corner.
unset_dont_touch [get_cells $root_clock_cells]
unset_dont_use [get_lib_cells [list */$clock_buffer */$clock_leaf_buffer]]
# Clusters of up to 20 registers within 40 um, and a buffer at least every 60 um of trunk, kept the clock
# slew of the globally routed tree within the bar at all but 17 pins, where clusters of 30 within 60 um
# left 45 over. Dummy loads are left out because they only slow the lighter branches.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -distance_between_buffers 60 \
  -dont_use_dummy_load -apply_ndr none

# root gates balanced by hand
# The builder buffers the short root net between the test mux and the three gates beside it, and its
# latency balancing puts long delay chains on the fabric and configuration branches that overshoot by
# about 300 ps. Every buffer ahead of the gates is removed, and each gate is delayed to the measured mean
# arrival of the slowest clock instead.
set block [ord::get_db_block]
set root_gates {link u_clocks.u_gate_link fabric u_clocks.u_gate_fabric config u_clocks.u_gate_config}
set chains {}
dict for {domain gate} $root_gates {
  set iterm [[$block findInst $gate] findITerm CLK]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend chains [$inst getName]
    set iterm [$inst findITerm A]
  }
}
# an empty or unmatched list would strip every buffer in the design
set chains [lsort -unique $chains]
if {[llength $chains]} {
  remove_buffers {*}$chains
}
puts "removed [llength $chains] buffers ahead of the root gates"

# registers' leaf nets below a net, through the tree's buffers only
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# the clock nets below a net, through the tree's buffers, with their depth
proc tree_nets {net {depth 0}} {
  set found [list $net $depth]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# register clock pins far from their buffer
# Run 9's clock slew misses (16 pins, worst 98.9 ps at the typical corner) were registers that one buffer
# drove across 90 to 130 um of wire, where the builder's clusters of 40 um had left a few outliers. Run 10
# gave each group of them a buffer below their leaf: one stage deeper than every other register, they
# arrived up to 65 ps after their domain's mean and failed the port skew and the clk_cfg crossing. Now a
# register clock pin more than 50 um from its buffer moves to the nearest leaf net of the same subtree and
# depth when that leaf's buffer is within 50 um. Where none is (configuration registers and the clk_cfg
# reset synchronizer, 60 to 115 um from the two leaves of their tree), each group within 30 um gets a leaf
# buffer of its own beside it, fed by the net that feeds their leaf buffer, so that it stands at the depth
# of the other leaves. This runs ahead of the root balancing, which then counts the longer feed wire.
# Clock gates stay where they are: in a trial on run 10's placement, a gate moved to a leaf of the register
# tree made the registers behind it 80 ps late. That trial gave clk_cfg a spread of 31.5 ps and a mean
# 1.1 ps from clk_link's at the slow corner (estimated wires), against 51.9 and 33.1 ps in run 10.

# the net that a clock gate or the root drives above a clock net, through the tree's buffers
proc subtree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the number of buffers between a clock net and its subtree's root
proc buffer_depth {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $depth
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $depth
    }
    incr depth
    set net [[$inst findITerm A] getNet]
  }
}

# whether a leaf net clocks a macro, whose leaf buffer is its own
proc has_macro_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc reattach_far_sinks {limit_um group_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set limit [dbu $limit_um]
  set group [dbu $group_um]
  set moved 0
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    lassign [$driver_inst getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inst_master [$inst getMaster]
      # a clock gate heads a subtree that the builder balanced from where the gate is, so it stays
      if {[$inst_master isBlock] || [string match BUF* [$inst_master getName]]
          || [string match ICG* [$inst_master getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} continue
    # only leaves as many buffers below the subtree's root as this one
    set depth [buffer_depth $net]
    set leaves {}
    foreach leaf [leaf_nets [subtree_root $net]] {
      if {[buffer_depth $leaf] == $depth} {
        lappend leaves $leaf
      }
    }
    set stay {}
    foreach entry $far {
      lassign $entry iterm x y
      set nearest NULL
      set best inf
      foreach leaf $leaves {
        if {$leaf eq $net || [has_macro_pin $leaf]} continue
        set leaf_driver [$leaf getFirstOutput]
        if {$leaf_driver eq "NULL"} continue
        set leaf_inst [$leaf_driver getInst]
        if {![string match BUF* [[$leaf_inst getMaster] getName]]} continue
        lassign [$leaf_inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$nearest eq "NULL" || $best > $limit} {
        puts [format "far clock pin %s has no leaf within reach (nearest %.1f um)" $name [expr {$best / 1000.0}]]
        lappend stay $entry
        continue
      }
      $iterm disconnect
      $iterm connect $nearest
      puts [format "far clock pin %s moved from %s to %s (%.1f um)" $name [$net getName] [$nearest getName] \
        [expr {$best / 1000.0}]]
      incr moved
    }
    # a leaf of their own, beside each group within 30 um, fed by the net that feeds their leaf buffer
    set feed [[$driver_inst findITerm A] getNet]
    while {[llength $stay]} {
      lassign [lindex $stay 0] seed seed_x seed_y
      set members {}
      set rest {}
      foreach entry $stay {
        lassign $entry iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set stay $rest
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set name clkbuf_far_[incr ::far_index]
      set buffer [odb::dbInst_create $block $master $name]
      set far_net [odb::dbNet_create $block ${name}_clock]
      $far_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $far_net
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $far_net
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      puts "$name drives [llength $members] clock pins of [$net getName] from [$feed getName]"
      incr buffered
    }
  }
  return [list $moved $buffered]
}
set far_index 0
lassign [reattach_far_sinks 50 30] moved buffered
puts "far clock pins moved $moved, buffers for far groups $buffered"

detailed_placement
check_placement -verbose

# constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock pins on branches of their own
# Joined straight to the nearest register leaf, several macros shared one leaf and arrived up to 200 ps
# after the registers, and with a leaf buffer each on the feed net of the nearest register leaf, four
# receive queue leaves hung on one feed net driven from 108 um away and arrived 88 ps late (run 11). The
# pins of each clock that face one macro channel now get a branch buffer at their centre and a leaf buffer
# each beside the pin, so that a macro sees two buffers of its own. The branch is fed by the tree net whose
# arrival, with the wire to the branch, leaves two such stages to the mean of the domain's registers.
# the clock of a net, from the root gate above it
proc clock_of_net {net} {
  set gates {u_clocks.u_gate_link clk_link u_clocks.u_gate_fabric clk_fab u_clocks.u_gate_config clk_cfg}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "no root clock gate above [$net getName]"
    }
    set inst [$driver getInst]
    if {[dict exists $gates [$inst getName]]} {
      return [dict get $gates [$inst getName]]
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "clock net [$net getName] traced to [$inst getName], which has no clock input"
    }
    set net [$input getNet]
  }
}

proc pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $times]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] slow]]
}

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $clock_buffer]
set macro_groups {}
foreach {iterm name} $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set placed 0
  foreach key [dict keys $macro_groups] {
    lassign $key group_name group_x
    if {$group_name eq $name && abs($group_x - $x) <= [dbu 20]} {
      dict lappend macro_groups $key [list $iterm $x $y]
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict lappend macro_groups [list $name $x] [list $iterm $x $y]
  }
}

# a leaf stage: register arrival less the arrival at its leaf buffer's input
set register_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set domain_means {}
set stage_delays {}
dict for {clock pins} $register_latencies {
  set times {}
  dict for {pin corner_times} $pins {
    set time [sta::time_sta_ui [dict get $corner_times slow]]
    lappend times $time
    set leaf_driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} continue
    set input [get_pins [[$leaf_driver getInst] getName]/A]
    dict set stage_delays [[$leaf_driver getInst] getName] [expr {$time - [pin_arrival $input]}]
  }
  dict set domain_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set stage_delay [expr {[tcl::mathop::+ {*}[dict values $stage_delays]] / [dict size $stage_delays]}]
puts [format "leaf stage %.1f ps at the slow corner, from %d leaves" $stage_delay [dict size $stage_delays]]

# The feed's wire to the branch counts 0.25 ps a um, and a further 0.05 ps a um prefers a near feed: with
# 0.15 and no preference, branches fed from 90 to 135 um away arrived 18 to 28 ps late on run 11's placement
# with the configuration region.
set wire_delay_per_um 0.25
set feed_distance_weight 0.05
set branch_index 0
set macro_leaf_index 0
dict for {key members} $macro_groups {
  set net [$block findNet [lindex $key 0]]
  set clock [clock_of_net $net]
  set target [expr {[dict get $domain_means $clock] - 2.0 * $stage_delay}]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]

  set feed NULL
  set best inf
  foreach candidate [dict keys [tree_nets $net]] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [regexp {^clkbuf_(branch|macro)_} [[$driver getInst] getName]]} continue
    if {[llength [leaf_nets $candidate]] == 1 && [lindex [leaf_nets $candidate] 0] eq $candidate} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [microns [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]]
    set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [expr {[pin_arrival $output] + $wire_delay_per_um * $distance}]
    set cost [expr {abs($arrival - $target) + $feed_distance_weight * $distance}]
    if {$cost < $best} {
      set best $cost
      set feed $candidate
      set feed_arrival $arrival
      set feed_distance $distance
    }
  }
  if {$feed eq "NULL"} {
    fail "no tree net below [$net getName] for the macro clock pins at [microns $centre_x] [microns $centre_y]"
  }

  set branch_name clkbuf_branch_[incr branch_index]
  set branch [odb::dbInst_create $block $leaf_master $branch_name]
  set branch_net [odb::dbNet_create $block ${branch_name}_clock]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $feed
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $centre_x $centre_y
  $branch setPlacementStatus PLACED
  puts [format "%s at %.1f %.1f: %d %s pins, fed by %s %.1f um away at %.1f ps (target %.1f ps)" $branch_name \
    [microns $centre_x] [microns $centre_y] [llength $members] $clock [$feed getName] $feed_distance \
    $feed_arrival $target]

  foreach member $members {
    lassign $member iterm x y
    set buffer_name clkbuf_macro_[incr macro_leaf_index]
    set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
    set leaf_net [odb::dbNet_create $block ${buffer_name}_clock]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

proc root_delays {} {
  set delays {}
  foreach clock {clk_link clk_fab clk_cfg} {
    dict set delays $clock [mean_clock_arrival $clock slow]
  }
  return $delays
}

# buffers chained ahead of a root gate, made in the database because insert_buffer fails on these pins
proc delay_gate {domain gate count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set inst [$block findInst $gate]
  set pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name u_clocks.delay_${domain}_[incr ::delay_index]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set source [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

set delays [root_delays]
puts "root delays before balancing $delays"
set target [tcl::mathfunc::max {*}[dict values $delays]]
set delay_index 0
# Stages are added one at a time with the arrival measured after each, while the gap is at least half of the
# last stage's delay: run 10 sized the chain from its first stage, whose delay was lower than the later
# ones', and clk_cfg came out 22 ps after clk_link.
foreach {clock domain} {clk_link link clk_fab fabric clk_cfg config} {
  set gate [dict get $root_gates $domain]
  set stage 30.0
  for {set count 0} {$count < 12} {incr count} {
    set now [mean_clock_arrival $clock slow]
    if {$target - $now < $stage / 2} break
    delay_gate $domain $gate 1
    set stage [expr {max(5.0, [mean_clock_arrival $clock slow] - $now)}]
  }
}
set_dont_touch [get_cells $root_clock_cells]
puts "root delays after balancing [root_delays]"


# leaf buffers sized to the mean
# A few leaves with long wires or heavy clusters arrive 40 to 50 ps after their domain's mean, which sets
# the skew. Leaves more than 30 ps late get a BUFx16f, in two rounds with the arrivals measured again
# between them. Early leaves are left alone, because a smaller buffer there breaks the clock slew limit.
set late_master [[ord::get_db] findMaster $clock_leaf_buffer]
for {set round 1} {$round <= 2} {incr round} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk_link clk_fab clk_cfg} {
    set leaves {}
    set times {}
    dict for {pin corner_times} [dict get $latencies $clock] {
      set time [sta::time_sta_ui [dict get $corner_times slow]]
      lappend times $time
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set resized 0
    dict for {name leaf_times} $leaves {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $clock_buffer} continue
      if {[tcl::mathfunc::max {*}$leaf_times] > $mean + 30} {
        $inst swapMaster $late_master
        incr resized
      }
    }
    puts [format "leaf sizing round %d: %s mean %.1f ps, %d leaves resized" $round $clock $mean $resized]
  }
  estimate_parasitics -placement
}

# macro branches against their domain's registers
# A branch whose macros arrive more than 10 ps after the registers' mean gets the larger leaf buffer.
for {set round 1} {$round <= 2} {incr round} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  dict for {clock pins} $registers {
    set times {}
    dict for {pin corner_times} $pins {
      lappend times [sta::time_sta_ui [dict get $corner_times slow]]
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set offsets {}
  foreach {iterm name} $macro_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clock [clock_of_net [$block findNet $name]]
    set leaf_buffer [[[$iterm getNet] getFirstOutput] getInst]
    set branch [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    dict lappend offsets [[$branch getInst] getName] [expr {[pin_arrival $pin] - [dict get $means $clock]}]
  }
  set resized 0
  dict for {name branch_offsets} $offsets {
    set inst [$block findInst $name]
    set late [tcl::mathfunc::max {*}$branch_offsets]
    puts [format "macro branch %s round %d: %d pins, %.1f to %.1f ps from the registers' mean" $name $round \
      [llength $branch_offsets] [tcl::mathfunc::min {*}$branch_offsets] $late]
    if {$late > 10 && [[$inst getMaster] getName] eq $clock_buffer} {
      $inst swapMaster $late_master
      incr resized
    }
  }
  if {!$resized} break
  estimate_parasitics -placement
}

report_tree clock_built

# scan chains in clock-leaf order
source flow/restitch.tcl
estimate_parasitics -placement

# setup and hold repair at the slow corner
repair_design_all
repair_setup 10
repair_hold 5 5
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_tree clock
report_corners clock
check_constraints
save_stage clock
