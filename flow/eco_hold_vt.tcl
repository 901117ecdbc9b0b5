source flow/corners.tcl
# Hold by threshold swaps on the rerouted layout
# Every reroute of the ECO moves wires of nets that it was not asked to route, since the detailed router
# rips up neighbours to finish its own nets: in run 17 the last reroute of 39 nets took the QN net of
# u_tx_egress.s3_data[385], which it did not list, from 9.3 to 7.2 fF, and that path's hold at the fast
# corner from +9.1 to +0.8 ps. A hold buffer needs a wire, so the last hold misses are mended here without
# one: cells on the failing paths become their regular-threshold (R) twins, which have the same outline and
# pins and are slower. Sessions, one corner and one mode each, all on the rerouted layout's extraction with
# the setup swaps made:
#   pick  (fast corner, func then shift): for each endpoint under the hold margin, the cells of its worst
#         path, from the launching register on, are swapped one at a time; a swap is kept when the endpoint
#         gains and none of the cell's pins falls under the margin, until the endpoint meets it.
#   setup (slow corner, func then shift): every kept swap whose cell has a pin under the setup margin is
#         taken back.
# The swaps left are written to reports/eco_hold_vt_swaps.txt, and finish makes them with the setup swaps.
set step $::env(HOLD_VT_STEP)
set mode $::env(ECO_MODE)
set corner [dict get {pick fast setup slow} $step]
set corners [list $corner [dict get {fast FF slow SS} $corner]]
open_corners eco_slew_route
set_parasitics
set block [ord::get_db_block]
set reports $build/reports
apply_swaps $reports/eco_vt_swaps.txt
set swap_file $reports/eco_hold_vt_swaps.txt
set first [expr {$step eq "pick" && $mode eq "func"}]
if {$first} {
  file delete $swap_file
} else {
  apply_swaps $swap_file
}
if {![file exists $build/eco_slew_route.spef]} {
  fail "no parasitics of the rerouted design"
}
read_spef -corner $corner $build/eco_slew_route.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_corners eco_hold_vt_${step}_${mode}_before

# the swaps of this stage so far, by instance: {old new}
set swaps {}
if {!$first} {
  set handle [open $swap_file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    dict set swaps [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
}

proc r_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base]} {
    return ""
  }
  set twin ${base}R
  if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

proc sta_cell {inst} {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "no timing instance for [$inst getName]"
  }
  return $cell
}

proc pin_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [sta_cell $inst]] {
    set slack [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc swap_to {inst master} {
  replace_cell [sta_cell $inst] [lindex [get_lib_cells */$master] 0]
}

if {$step eq "pick"} {
  set margin $eco_hold_margin
  set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
  puts "eco hold swaps, $mode: [llength $ends] endpoints under $margin ps at the fast corner"
  # Path ends do not outlive a change of the design or a new query of the timer, so every path's pins are
  # read before anything else.
  set paths {}
  foreach path_end $ends {
    lappend paths [list [[$path_end vertex] pin] [lreverse [[$path_end path] pins]]]
  }
  set work {}
  foreach path $paths {
    lassign $path endpin path_pins
    # The path's pins run from the clock source; its data part begins at the launching register's clock
    # pin, or at the first pin that no clock reaches.
    set cells {}
    set started 0
    foreach pin $path_pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} {
        if {![llength [get_property $pin clocks]]} {
          set started 1
        }
        continue
      }
      if {[get_property $pin is_register_clock]} {
        set started 1
      } elseif {!$started && ![llength [get_property $pin clocks]]} {
        set started 1
      }
      if {!$started} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
    set capture [get_cells -quiet -of_objects $endpin]
    if {[llength $capture]} {
      set cells [lsearch -all -inline -not -exact $cells [sta::sta_to_db_inst $capture]]
    }
    lappend work [list $endpin $cells]
  }
  foreach entry $work {
    lassign $entry endpin cells
    set endpoint [get_full_name $endpin]
    set slack [get_property $endpin slack_min]
    foreach inst $cells {
      if {$slack >= $margin} break
      # Cells held by the clock constraints, such as the clock multiplexer on a path that starts at a
      # clock pin, are left as they are.
      if {[$inst isDoNotTouch]} continue
      set name [$inst getName]
      set old [[$inst getMaster] getName]
      set new [r_twin $old]
      if {$new eq ""} continue
      set own_before [pin_slack $inst min]
      swap_to $inst $new
      set after [get_property $endpin slack_min]
      set own_after [pin_slack $inst min]
      if {$after > $slack && $own_after >= min($own_before, $margin)} {
        puts [format "hold swap %s %s to %s: %s %.1f to %.1f ps" $name $old $new $endpoint $slack $after]
        dict set swaps $name [list $old $new]
        set slack $after
      } else {
        swap_to $inst $old
      }
    }
  }
} else {
  set margin $eco_hold_vt_setup_margin
  foreach name [dict keys $swaps] {
    lassign [dict get $swaps $name] old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "hold swap of $name, which is not in the design"
    }
    set slack [pin_slack $inst max]
    if {$slack < $margin} {
      swap_to $inst $old
      dict unset swaps $name
      puts [format "hold swap %s taken back: setup %.1f ps in %s at the slow corner" $name $slack $mode]
    }
  }
}

set handle [open $swap_file w]
# one Tcl list a line, since instance names hold escaped brackets
dict for {inst change} $swaps {
  puts $handle [list $inst {*}$change]
}
close $handle
puts "eco hold swaps after $step $mode: [dict size $swaps]"
report_corners eco_hold_vt_${step}_${mode}
