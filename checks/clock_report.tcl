source flow/lib.tcl
set_thread_count 4

proc clocks_fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

set database $env(CLOCKS_DB)
set spef [expr {[info exists env(CLOCKS_SPEF)] ? $env(CLOCKS_SPEF) : ""}]
set corner $env(CLOCKS_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# libraries and database
foreach file [concat $tech_lef $cell_lefs $macro_lefs [layout_libs $corner_tag] [macro_libs] $database $spef] {
  if {![file readable $file]} {
    clocks_fail "no file $file"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# A session holds one corner, because with both loaded the divided clocks take the slow latency up to
# their gates at the fast corner too.
define_corners $corner
foreach lib [concat [layout_libs $corner_tag] [macro_libs]] {
  read_liberty -corner $corner $lib
}
read_db $database

# a damage case for the check's own test
if {[info exists env(CLOCKS_DAMAGE)] && $env(CLOCKS_DAMAGE) ne ""} {
  source $env(CLOCKS_DAMAGE)
}

# parasitics, then the constraints against the built tree, whose port budgets depend on the wires
if {$spef ne ""} {
  read_spef $spef
} else {
  set_parasitics
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# arrival at every sink
# The skip list is left empty so that the macro clock pins count as sinks, as they hang on the register
# tree's leaves.
set clocks {clk_link clk_fab clk_cfg}
set latencies [::clock_arrival::latencies {}]
if {![dict size $latencies]} {
  clocks_fail "no register clock pin has a propagated clock at $corner"
}
set arrivals {}
set sinks {}
dict for {clock pins} $latencies {
  dict for {pin corner_times} $pins {
    set name [sta::get_full_name $pin]
    dict set arrivals $clock $name [sta::time_sta_ui [dict get $corner_times $corner]]
    dict set sinks $name $pin
  }
}

# A register file's write clock launches nothing, so clock_arrival finds no active edge there and
# leaves it out. Every macro clock pin is taken at its rising edge, on which the memories' checks are.
foreach master [::clock_arrival::macros] {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $cells]} continue
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"] {
    set name [sta::get_full_name $pin]
    if {[dict exists $sinks $name]} continue
    dict for {clock corner_times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set arrivals $clock $name [sta::time_sta_ui [dict get $corner_times $corner]]
      dict set sinks $name $pin
    }
  }
}

foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    clocks_fail "$clock reaches no register at $corner"
  }
}

proc net_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
    return [sta::get_full_name [$driver instance]]
  }
  return none
}

# insertion and skew by domain
set insertion_target 350.0
set insertion_limits {clk_link 350.0 clk_fab 420.0 clk_cfg 420.0}
set skew_limit 80.0
set failures {}

puts ""
puts "corner $corner"
puts [format "%-9s %6s %8s %8s %8s %10s %10s %9s %16s  %s" clock sinks "mean ps" "min ps" "max ps" "spread ps" \
  "target ps" "limit ps" "spread limit ps" result]
foreach clock $clocks {
  set times [dict values [dict get $arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set spread [expr {$high - $low}]
  set limit [dict get $insertion_limits $clock]
  set result PASS

  if {$mean > $limit} {
    set result FAIL
    lappend failures [format "%s insertion %.1f ps at %s over %.0f" $clock $mean $corner $limit]
  }

  if {$spread > $skew_limit} {
    set result FAIL
    set latest ""
    dict for {pin time} [dict get $arrivals $clock] {
      if {$time == $high} {
        set latest $pin
        break
      }
    }
    lappend failures [format "%s skew %.1f ps at %s over %.0f (latest %s at %.1f ps, driven by %s)" \
      $clock $spread $corner $skew_limit $latest $high [net_driver [dict get $sinks $latest]]]
  }

  puts [format "%-9s %6d %8.1f %8.1f %8.1f %10.1f %10.0f %9.0f %16.0f  %s" $clock [llength $times] $mean $low $high \
    $spread $insertion_target $limit $skew_limit $result]
}

# clock slew at the sinks
# The specification's bar of 60 ps is judged at the typical corner, and the constraints' 63 ps at the others.
set slew_limit [dict get {slow 63.0 fast 63.0 typical 60.0} $corner]
set slew_over 0
set slew_worst 0.0
set slew_worst_pin ""
dict for {name pin} $sinks {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    clocks_fail "no slew at $name at $corner"
  }
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_worst_pin $name
  }
  if {$slew > $slew_limit} {
    incr slew_over
  }
}
set result PASS
if {$slew_over} {
  set result FAIL
  lappend failures [format "clock slew %.1f ps at %s over %.0f at %s (driven by %s), %d of %d sinks over" \
    $slew_worst $slew_worst_pin $slew_limit $corner [net_driver [dict get $sinks $slew_worst_pin]] $slew_over [dict size $sinks]]
}
puts ""
puts [format "%-12s %6s %10s %9s %6s  %s" "clock slew" sinks "worst ps" "limit ps" over result]
puts [format "%-12s %6d %10.1f %9.0f %6d  %s" sinks [dict size $sinks] $slew_worst $slew_limit $slew_over $result]

# crossing skew
# Path enumeration keeps only the worst paths of an endpoint and misses launch registers, so the
# endpoints come from the paths and the launch registers from each endpoint's fan-in. Output ports and
# clock gate enables are counted but not measured, because they have no register at the capture end.
set crossings {clk_link clk_fab clk_fab clk_link clk_link clk_cfg clk_cfg clk_link}
set pair_counts {}
set worst_lines {}

puts ""
puts [format "%-9s %-9s %9s %7s %9s %9s  %s" launch capture "gate/port" paths "worst ps" "limit ps" result]
foreach {launch capture} $crossings {
  set endpoints {}
  set left_out 0
  set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    set capture_pin [sta::get_full_name [[$path_end target_clk_path] pin]]
    if {[$path_end is_check] && [dict exists $arrivals $capture $capture_pin]} {
      dict set endpoints [$path_end pin] $capture_pin
    } else {
      incr left_out
    }
  }

  set count 0
  set worst 0.0
  set worst_pins {}
  dict for {endpoint capture_pin} $endpoints {
    set capture_time [dict get $arrivals $capture $capture_pin]
    foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
      set launch_pin [sta::get_full_name $start]
      if {![dict exists $arrivals $launch $launch_pin]} continue
      set launch_time [dict get $arrivals $launch $launch_pin]
      set skew [expr {$launch_time - $capture_time}]
      incr count
      if {abs($skew) > abs($worst) || $worst_pins eq ""} {
        set worst $skew
        set worst_pins [list $launch_pin $launch_time $capture_pin $capture_time]
      }
    }
  }
  dict incr pair_counts [lsort [list $launch $capture]] $count

  set result PASS
  if {$count == 0} {
    puts [format "%-9s %-9s %9d %7d %9s %9.0f  %s" $launch $capture $left_out 0 - $skew_limit none]
    continue
  }
  lassign $worst_pins launch_pin launch_time capture_pin capture_time
  set detail [format "launch %s at %.1f ps, capture %s at %.1f ps" $launch_pin $launch_time $capture_pin $capture_time]
  if {abs($worst) > $skew_limit} {
    set result FAIL
    lappend failures [format "%s to %s crossing skew %.1f ps at %s over %.0f (%s)" $launch $capture $worst $corner \
      $skew_limit $detail]
  }
  puts [format "%-9s %-9s %9d %7d %9.1f %9.0f  %s" $launch $capture $left_out $count $worst $skew_limit $result]
  lappend worst_lines "worst $launch to $capture: $detail"
}

puts ""
foreach line $worst_lines {
  puts $line
}

dict for {pair count} $pair_counts {
  if {$count == 0} {
    lappend failures "no crossing path between [join $pair " and "] at $corner"
  }
}

if {[llength $failures]} {
  puts ""
}
foreach failure $failures {
  puts "CLOCKS FAIL: $failure"
}
puts "corner $corner [expr {[llength $failures] ? "fail" : "pass"}]"
