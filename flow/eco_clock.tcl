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
# clock gates behind their crossings
# A crossing that ends at a clock gate's enable is captured at the gate's clock pin, which lies a gate and
# two buffer levels ahead of the registers that the gate feeds. In run 24 the link-clock gates of the
# statistics counters took their clock at 249 to 281 ps at the slow corner, and the fabric registers that
# launch their enables at up to 369 ps, 120 ps apart against the skew limit of 80 ps; those gates' registers
# were the earliest of clk_link (311 to 341 ps, against a latest sink at 375 ps). A gate whose crossing
# launches lie more than gate_aim after its clock pin gets delay cells in front of that pin, as many as bring
# it to gate_aim before its latest launch. The delay also moves the gate's registers, so it stays within the
# room that their latest arrival leaves below the latest clk_link sink, and within the setup slack of their
# paths to registers outside the gate.
set gate_aim 60.0
set gate_slew_aim 50.0
set gate_setup_floor 30.0
set gate_delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
set gate_changes {}
set gate_log [open $reports/eco_clock_gates.txt w]
set sink_arrivals {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corner_times} $pins {
    dict set sink_arrivals $clock [get_full_name $pin] [sta::time_sta_ui [dict get $corner_times slow]]
  }
}
# A register file's write clock launches nothing, so the arrival finder leaves it out; every macro clock pin
# is taken at its rising edge, as in the clock report.
foreach master [::clock_arrival::macros] {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $cells]} continue
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    dict for {clock corner_times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {![dict exists $sink_arrivals $clock $name]} {
        dict set sink_arrivals $clock $name [sta::time_sta_ui [dict get $corner_times slow]]
      }
    }
  }
}
if {![dict exists $sink_arrivals clk_link]} {
  fail "eco clock: no clk_link register arrival"
}
set link_latest [tcl::mathfunc::max {*}[dict values [dict get $sink_arrivals clk_link]]]

proc gate_clock_arrival {pin} {
  # the arrival walk reads the timer as it stands, so the timing is brought up to date first
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_link slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk_link slow]]
}

# the registers behind a gate, through its buffers, as timer cells
proc gate_registers {gate_name} {
  set cells {}
  set pending [get_nets -of_objects [get_pins $gate_name/GCLK]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

set gate_index 0
foreach net [tree_nets clk_link] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match u_clocks.* [$inst getName]]} continue
    set gate_name [$inst getName]
    set clock_pin [get_pins $gate_name/CLK]
    # the divided clocks' gates take no crossing from clk_link in run 24
    set gate_time [gate_clock_arrival $clock_pin]
    if {$gate_time eq ""} continue
    set launches {}
    foreach start [get_fanin -to [get_pins $gate_name/ENA] -startpoints_only -flat -trace_arcs enabled] {
      set start_name [get_full_name $start]
      foreach clock {clk_fab clk_cfg} {
        if {[dict exists $sink_arrivals $clock $start_name]} {
          lappend launches [dict get $sink_arrivals $clock $start_name]
        }
      }
    }
    if {![llength $launches]} continue
    set latest_launch [tcl::mathfunc::max {*}$launches]
    set earliest_launch [tcl::mathfunc::min {*}$launches]
    set need [expr {$latest_launch - $gate_aim - $gate_time}]
    if {$need <= 0} continue

    # room: the registers' latest arrival below the latest clk_link sink, their setup slack outside the gate,
    # and the earliest launch, which must stay within gate_aim after the moved clock pin
    set registers [gate_registers $gate_name]
    set own {}
    set regs_latest 0.0
    foreach cell $registers {
      dict set own [get_full_name $cell] 1
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        set pin_name [get_full_name $pin]
        if {[dict exists $sink_arrivals clk_link $pin_name]} {
          set regs_latest [expr {max($regs_latest, [dict get $sink_arrivals clk_link $pin_name])}]
        }
      }
    }
    set slack_out 1e9
    if {[llength $registers]} {
      foreach path_end [find_timing_paths -from $registers -group_path_count 5000 \
          -endpoint_path_count 1 -sort_by_slack -slack_max 500] {
        set end_cell [get_full_name [get_cells -of_objects [$path_end pin]]]
        if {[dict exists $own $end_cell] || $end_cell eq $gate_name} continue
        set slack_out [expr {min($slack_out, [sta::time_sta_ui [$path_end slack]])}]
      }
    }
    set room [expr {min($link_latest - 3.0 - $regs_latest, $slack_out - $gate_setup_floor, \
      $earliest_launch + $gate_aim - $gate_time)}]
    set target [expr {min($need, $room)}]
    if {$target <= 2.0} {
      puts $gate_log [format "%s clock %.1f ps, launches %.1f to %.1f ps: %.1f ps needed, no room (registers to %.1f ps, setup %.1f ps)" \
        $gate_name $gate_time $earliest_launch $latest_launch $need $regs_latest $slack_out]
      continue
    }

    # delay cells, the smallest that reaches the target first, one stage ahead of the other
    set load_pin $clock_pin
    set cells {}
    set reached $gate_time
    for {set stage 1} {$stage <= 3 && $reached < $gate_time + $target} {incr stage} {
      lassign [$inst getLocation] x y
      set prefix gatedelay_[incr gate_index]
      insert_buffer -buffer_cell [lindex $gate_delay_cells 0] -load_pins $load_pin \
        -location [list [microns $x] [microns $y]] -buffer_name $prefix -net_name ${prefix}_net
      set load_iterm [sta::sta_to_db_pin $load_pin]
      set driver [[$load_iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ${prefix}* [[$driver getInst] getName]]} {
        fail "eco clock: no delay cell $prefix at $gate_name"
      }
      set delay_inst [$driver getInst]
      set delay_name [$delay_inst getName]
      set chosen ""
      foreach cell $gate_delay_cells {
        replace_cell [get_cells $delay_name] $cell
        set now [gate_clock_arrival $clock_pin]
        set slews [list [get_property $load_pin slew_max] [get_property [get_pins $delay_name/A] slew_max]]
        if {[tcl::mathfunc::max {*}$slews] > $gate_slew_aim} break
        set chosen $cell
        set reached $now
        if {$now >= $gate_time + $target} break
      }
      if {$chosen eq ""} {
        fail "eco clock: no delay cell keeps the clock slew at $gate_name under $gate_slew_aim ps"
      }
      replace_cell [get_cells $delay_name] $chosen
      dict set gate_changes $delay_name $delay_inst
      lappend cells $chosen
      set load_pin [get_pins $delay_name/A]
    }
    set reached [gate_clock_arrival $clock_pin]
    puts $gate_log [format "%s clock %.1f to %.1f ps (%s), launches %.1f to %.1f ps, needed %.1f ps, room %.1f ps" \
      $gate_name $gate_time $reached [join $cells " "] $earliest_launch $latest_launch $need $room]
  }
}
close $gate_log
puts "eco clock gate delay cells [dict size $gate_changes]"

# A near load over the aim, at least near_reach away, gets one repeater where the registers below it
# arrive early enough to take its delay; the strongest driver of a net with at least split_loads near
# loads still over the aim, or over split_slew before the swap, which a swap alone left over in run 24, is
# split where a buffer feeds it. Run 25's trial split three drivers fed by ICGx2 clock gates too, and the
# gates' nets, 40 um longer, reached 164 to 184 ps at the copies and took the latest clk_link register to
# 430 ps.
set near_reach 45.0
set repeat_cost 30.0
set split_loads 4
set split_slew 75.0

# the latest register arrival below a tree load pin, at the slow corner, in ps; empty for none
proc latest_below {iterm} {
  set latest ""
  set pending {}
  set inst [$iterm getInst]
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      lappend pending [$out getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      set name "[string map {\\ {}} [$cell getName]]/[[$load getMTerm] getName]"
      foreach clock {clk_link clk_fab clk_cfg} {
        if {[dict exists $::sink_arrivals $clock $name]} {
          set time [dict get $::sink_arrivals $clock $name]
          set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
      }
      if {[regexp {^(BUF|HB)} $master] || ([string match ICG* $master] && [[$load getMTerm] getName] eq "CLK")} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $latest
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
    # a repeater for a near load over the aim whose registers leave room for its delay
    set kept {}
    foreach load $near {
      lassign $load iterm x y distance slew
      set latest [latest_below $iterm]
      if {$slew <= $tree_aim || $distance < $near_reach || $latest eq "" || $latest + $repeat_cost > $link_latest - 3.0} {
        if {$slew > $tree_aim} {
          puts $tree_log "$driver_name [$net getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.1f $distance] um, [format %.1f $slew] ps, registers to [expr {$latest eq "" ? "none" : [format %.1f $latest]}] ps, kept"
        }
        lappend kept $load
        continue
      }
      $iterm disconnect
      lassign [new_clock_buffer clkbuf_tree_[incr tree_index] $clock_master $net \
        [expr {($dx + $x) / 2.0}] [expr {($dy + $y) / 2.0}]] inst feed
      dict set tree_changes [$inst getName] $inst
      $iterm connect $feed
      puts $tree_log "$driver_name [$net getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.1f $distance] um, [format %.1f $slew] ps, registers to [format %.1f $latest] ps, 1 repeater"
    }
    set near $kept
    # a stronger driver for the near loads
    set near_worst [tcl::mathfunc::max 0.0 {*}[lmap load $near {lindex $load 4}]]
    if {$near_worst <= $tree_aim || !$copyable} continue
    set feeder [[[$dinst findITerm A] getNet] getFirstOutput]
    set fed_by_buffer [expr {$feeder ne "NULL" && [regexp {^(BUF|HB)} [[[$feeder getInst] getMaster] getName]]}]
    if {$fed_by_buffer && [llength $near] >= $split_loads && \
        ([[$dinst getMaster] getName] eq $strong_buffer || $near_worst > $split_slew)} {
      # The strongest driver is split: it keeps the nearer half of its loads along the longer side, and a
      # copy fed from its input net takes the other, each placed at the centre of its half.
      set xs [lmap load $near {lindex $load 1}]
      set ys [lmap load $near {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $near]
      set half [expr {[llength $sorted] / 2}]
      set first [lrange $sorted 0 [expr {$half - 1}]]
      set second [lrange $sorted $half end]
      set in_net [[$dinst findITerm A] getNet]
      set copy_name ${driver_name}_split
      $dinst swapMaster [[ord::get_db] findMaster $strong_buffer]
      lassign [new_clock_buffer $copy_name [$dinst getMaster] $in_net 0 0] copy copy_net
      foreach load $second {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      foreach {inst group} [list $dinst $first $copy $second] {
        $inst setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}] \
          [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        $inst setPlacementStatus PLACED
      }
      dict set tree_changes $driver_name $dinst
      dict set tree_changes $copy_name $copy
      # the input net's buffer drives one more load
      if {[[[$feeder getInst] getMaster] getName] ne $strong_buffer} {
        [$feeder getInst] swapMaster [[ord::get_db] findMaster $strong_buffer]
        dict set tree_changes [[$feeder getInst] getName] [$feeder getInst]
      }
      puts $tree_log "$driver_name [$net getName]: [llength $near] near loads at up to [format %.1f $near_worst] ps, [llength $second] to $copy_name"
      continue
    }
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
  if {[dict exists $leaves [$inst getName]] || [dict exists $tree_changes [$inst getName]] || [dict exists $gate_changes [$inst getName]]} continue
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

set changed [dict merge $tree_changes $gate_changes]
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
puts "eco clock leaves split [expr {([dict size $changed] - [dict size $tree_changes] - [dict size $gate_changes]) / 2}]"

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
