source flow/corners.tcl
# Last hold round, on the routed database after the clock tree touch-up, at the fast corner alone, once for
# each mode: the functional session first, then the shift session on the functional session's database and
# its extraction. The shift session also prepares the reroute of both sessions' changes.
#
# Run 23's ECO shift session left u_regs.write_address[4] at -27.8 ps in shift mode (from cfg_awaddr[6]):
# its repair stopped with RSZ-0064 on that endpoint, whose input net also leads to a clock gate enable and
# so is kept from hold buffers, and the session's closing report read +9.0 ps because it came after
# unset_timing_derate, which also removes the constraints' 5% variation derates. Here the constraints'
# derates are put back before every judgement, and an endpoint that the repair leaves under the margin
# gets a delay cell at its own pin, which delays no other load of its net.
set corners {fast FF}
set mode $::env(ECO_MODE)
set stages {
  func {eco_tree_route eco_tree_route.spef eco_last_func}
  shift {eco_last_func eco_last_func_extracted.spef eco_last_shift}
}
if {![dict exists $stages $mode]} {
  fail "unknown mode $mode"
}
lassign [dict get $stages $mode] input spef output
open_corners $input
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# threshold swaps of the ECO
# They were made in the ECO's swap sessions on databases whose wires those sessions lost, so they are made
# here on the rerouted database, where a change of flavour keeps every wire, before hold is judged.
if {$mode eq "func"} {
  apply_swaps $reports/eco_vt_swaps.txt
  apply_swaps $reports/eco_hold_vt_swaps.txt
}

if {![file exists $build/$spef]} {
  fail "no parasitics $spef of $input"
}
read_spef -corner fast $build/$spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# the constraints' late derate, which derate_setup_to_slow overrides for data and unset_timing_derate drops
set handle [open constraints/$mode.sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay -net_delay$} $sdc_text -> sdc_late]} {
  fail "constraints/$mode.sdc sets no late derate for cells and nets"
}
proc constraint_derates {} {
  set_timing_derate -late -data -cell_delay $::sdc_late
  set_timing_derate -late -data -net_delay $::sdc_late
}

# whether a net lies on a combinational path from an input port, recording every such net it passes
proc from_held_input {net found_var} {
  upvar $found_var found
  global input_memo
  set name [$net getName]
  if {[info exists input_memo($name)]} {
    return $input_memo($name)
  }
  set input_memo($name) 0
  set result 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![[$inst getMaster] isSequential] && ![$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[from_held_input [$iterm getNet] found]} {
          set result 1
        }
      }
    }
  }
  set input_memo($name) $result
  if {$result} {
    dict set found $name [get_nets $name]
  }
  return $result
}

set enable_guard {}
if {$mode eq "shift"} {
  time_register_paths_at_link_period
  puts "last shift hold round leaves register paths to [keep_hold_repair_off_register_paths] functional data pins to the functional session"
  # In shift mode the scan enable holds every clock gate open and the timer leaves out the gates' enable
  # checks, so a delay cell on a net from a held input to a gate enable would break functional setup unseen.
  set enable_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL"} {
      from_held_input $net enable_nets
    }
  }
  set enable_guard [dict values $enable_nets]
  puts "last shift hold round keeps [dict size $enable_nets] nets from held inputs to clock gate enables free of hold buffers"
}

# nets from the registers of delayed clock gates
# The ECO clock stage puts delay cells (gatedelay_*) ahead of some link-clock gates. Those cells and the
# gates grow more from the fast to the slow corner than the tree's SLVT buffers: in run 25 a delayed gate's
# register clocked 21 ps before a read-data register at the fast corner and 85 ps after it at the slow one,
# so a hold cell on its output net, which the repair judged against setup scaled from the fast corner, took
# the read-data path that shares the net to -15.1 ps at the slow corner. Those output nets are kept free of
# hold cells, and their loads' hold misses get delay cells at the endpoint pins below.
set delayed_nets {}
foreach inst [$block getInsts] {
  if {![string match gatedelay_* [$inst getName]]} continue
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$cell findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [[$cell findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set name [[$out getNet] getName]
            set sta_net [get_nets -quiet $name]
            if {![llength $sta_net]} {
              fail "no timer net $name for a delayed gate's register"
            }
            dict set delayed_nets $name $sta_net
          }
        }
      }
    }
  }
}
lappend enable_guard {*}[dict values $delayed_nets]
puts "last $mode hold round keeps [dict size $delayed_nets] nets from delayed clock gates' registers free of hold cells"

proc hold_worst {} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

report_corners ${output}_before
puts [format "%s hold WNS with the constraints' derates %.1f ps" $output [hold_worst]]

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# slew of the new cells, scaled from the slow corner
# The sessions work at the fast corner, whose cells allow the same 320 ps as the slow corner's, so the
# repair's own slew check passes a hold cell whose net is over the limit at the slow corner: run 26's shift
# session left hold20033, an HB4xp67_ASAP7_75t_R driving 14.1 fF, at 334.8 ps there (the kit's limit 320).
# The kit's tables for that cell give a slow-to-fast ratio of output slew of 2.37 at 11.5 fF and 2.39 at
# 23 fF (256.2 against 108.1 ps, 497.6 against 208.5 ps), taken up to 2.4. The limit is scaled by it, with
# the slew repair's margin, for the repair; a new cell whose net is still over it afterwards is removed, and
# the endpoints that it served get delay cells at their own pins below.
# The sessions' new nets carry placement estimates, and in a trial of this screen on run 26's build the
# same hold20033, placed beside its driver 71 um from its one load, passed it; its routed net is 14.1 fF.
# So a new cell whose farthest load lies beyond hold_cell_reach is removed too: at that net's 0.19 fF/um,
# 40 um of routed wire is about 7.5 fF.
set slow_fast_slew_ratio 2.4
set hold_slew_limit [expr {$slew_limit * (1 - $repair_slew_margin / 100.0) / $slow_fast_slew_ratio}]
set hold_cell_reach 40.0
set_max_transition $hold_slew_limit [current_design]

# the Manhattan distance from a cell to its farthest load, in um
proc farthest_load {name} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x0 y0
  set far 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      set far [expr {max($far, abs([$box xMin] - $x0) + abs([$box yMin] - $y0))}]
    }
  }
  return [microns $far]
}

# the worst slew on the net that a cell's output drives, in ps
proc output_net_slew {name} {
  set worst 0.0
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [get_nets -quiet [[$iterm getNet] getName]]
    if {![llength $net]} {
      fail "no timer net [[$iterm getNet] getName] at $name"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# hold repair that keeps the slow corner's setup, as in the ECO's hold sessions
derate_setup_to_slow
global_route -start_incremental -allow_congestion
if {[llength $enable_guard]} {
  set_dont_touch $enable_guard
}
repair_hold_keep_setup $eco_hold_margin [expr {$eco_hold_setup_margin + ($mode eq "shift" ? 40 : 0)}]
if {[llength $enable_guard]} {
  unset_dont_touch $enable_guard
}

set slew_log [open $reports/${output}_slew.txt w]
puts $slew_log [format "fast-corner slew limit of new cells %.1f ps" $hold_slew_limit]
set over_slew {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} continue
  set slew [output_net_slew $name]
  set far [farthest_load $name]
  if {$slew <= $hold_slew_limit && $far <= $hold_cell_reach} continue
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    fail "$output: the hold repair added $name ([[$inst getMaster] getName]), which is no buffer, at [format %.1f $slew] ps and [format %.1f $far] um"
  }
  lappend over_slew $name
  puts $slew_log [format "%s %s %.1f ps, farthest load %.1f um, removed" $name [[$inst getMaster] getName] $slew $far]
}
if {[llength $over_slew]} {
  remove_buffers {*}$over_slew
}
puts "$output hold cells over the scaled slew limit or the reach removed [llength $over_slew]"

# delay cells at the pins that the repair left under the margin
# Each such endpoint gets the smallest of the kit's delay cells that lifts its hold slack to the margin and
# keeps its setup slack (derated to the slow corner) at the setup margin, placed at its own pin, so that no
# other load of the net is delayed. In shift mode, paths between registers are the functional session's,
# so the endpoints there are those of input ports. Output ports are left as they are and counted.
set hold_cells {}
foreach size {1 2 3 4} {
  set cell [get_lib_cells -quiet */HB${size}xp67_ASAP7_75t_R]
  if {![llength $cell]} {
    fail "no delay cell HB${size}xp67_ASAP7_75t_R"
  }
  lappend hold_cells $cell
}
set setup_floor [expr {$eco_hold_setup_margin + ($mode eq "shift" ? 40 : 0)}]
set pins {}
set ports {}
foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin is_port]} {
    lappend ports [get_full_name $pin]
    continue
  }
  lappend pins [get_full_name $pin]
}
set handle [open $reports/${output}_pins.txt w]
set index 0
set left {}
foreach name $pins {
  set pin [get_pins $name]
  set before [get_property $pin slack_min]
  if {$before >= $eco_hold_margin} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set was_touch [$net isDoNotTouch]
  if {$was_touch} {
    $net setDoNotTouch 0
  }
  lassign [[$iterm getInst] getLocation] x y
  # insert_buffer appends a number to the names that it is given
  set prefix hold_last_[incr index]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -location [list [microns $x] [microns $y]] \
    -buffer_name $prefix -net_name ${prefix}_net
  if {$was_touch} {
    $net setDoNotTouch 1
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ${prefix}* [[$driver getInst] getName]]} {
    fail "no delay cell $prefix at $name"
  }
  set inst [$driver getInst]
  set buffer_name [$inst getName]
  set chosen ""
  foreach cell $hold_cells {
    replace_cell [get_cells $buffer_name] $cell
    set hold [get_property [get_pins $name] slack_min]
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $setup_floor} break
    set chosen [get_name $cell]
    if {$hold >= $eco_hold_margin} break
  }
  if {$chosen eq ""} {
    remove_buffers $buffer_name
    lappend left $name
    puts $handle [format "%s hold %.1f ps, no delay cell keeps setup" $name $before]
    continue
  }
  replace_cell [get_cells $buffer_name] [get_lib_cells */$chosen]
  set hold [get_property [get_pins $name] slack_min]
  set setup [get_property [get_pins $name] slack_max]
  if {$hold < $eco_hold_margin} {
    lappend left $name
  }
  puts $handle [format "%s hold %.1f -> %.1f ps, setup %.1f ps, %s" $name $before $hold $setup $chosen]
}
foreach name $ports {
  puts $handle "$name output port under the hold margin, left as it is"
}
close $handle
puts "$output delay cells at endpoint pins $index, endpoints left under the hold margin [llength $left], output ports under it [llength $ports]"
constraint_derates

# The endpoint delay cells drive one pin each and stay under the scaled limit; any new cell over it is listed.
set still_over 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} continue
  set slew [output_net_slew $name]
  set far [farthest_load $name]
  if {$slew > $hold_slew_limit || $far > $hold_cell_reach} {
    incr still_over
    puts $slew_log [format "%s %s %.1f ps, farthest load %.1f um, over the scaled limit or the reach after the endpoint cells" $name [[$inst getMaster] getName] $slew $far]
  }
}
puts $slew_log "new cells over the scaled limit or the reach after the endpoint cells: $still_over"
close $slew_log
puts "$output new cells over the scaled slew limit or the reach $still_over"
set_max_transition $slew_limit [current_design]

lock_and_legalize $before_cells
puts "$output hold cells added or resized [write_changed $before_cells $build/${output}_changes.txt]"
puts "$output wires removed [drop_touched_wires $before_cells]"
report_corners $output
puts [format "%s hold WNS with the constraints' derates %.1f ps" $output [hold_worst]]
save_stage $output

# reroute of both sessions' changes
# As in the ECO's reroute, only the nets of added or resized cells, and nets found without wires, lose their
# wires; the design is routed globally again for guides, and the detailed router keeps every other wire.
if {$mode eq "shift"} {
  set changed {}
  foreach session {eco_last_func eco_last_shift} {
    set handle [open $build/${session}_changes.txt]
    foreach name [split [string trim [read $handle]] \n] {
      if {$name eq ""} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "$session changed $name, which is not in the design"
      }
      dict set changed $name $inst
    }
    close $handle
  }
  puts "eco_last cells added or resized [dict size $changed]"
  if {[dict size $changed]} {
    set touched {}
    dict for {name inst} $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
      if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
      }
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco_last nets rerouted [dict size $touched]"
    set handle [open $build/eco_last_nets.txt w]
    puts $handle [join [lsort [dict keys $touched]] \n]
    close $handle
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/eco_last_congestion.rpt
    dict for {name net} $touched {
      if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "eco_last: [$net getName] has no guides after the global route"
      }
    }
    file delete $build/eco_last_no_reroute
    save_stage eco_last_guides
  } else {
    save_stage eco_last_route
    set handle [open $build/eco_last_no_reroute w]
    puts $handle "no cell added or resized"
    close $handle
  }
}
