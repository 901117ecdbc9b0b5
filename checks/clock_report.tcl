source flow/lib.tcl
set_thread_count [expr {[info exists env(CLOCKS_THREADS)] ? $env(CLOCKS_THREADS) : 4}]

proc clocks_fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

set database $env(CLOCKS_DB)
set spef [expr {[info exists env(CLOCKS_SPEF)] ? $env(CLOCKS_SPEF) : ""}]
set corner $env(CLOCKS_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set mode $env(CLOCKS_MODE)
if {$mode ni {func shift}} {
  clocks_fail "no mode '$mode'"
}
set constraints constraints/$mode.sdc

# libraries and database
foreach file [concat $tech_lef $cell_lefs $macro_lefs [layout_libs $corner_tag] [macro_libs] $database $spef $constraints] {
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
read_constraints $constraints
set_propagated_clock [all_clocks]

# arrival at every sink
# The skip list is left empty so that the macro clock pins count as sinks, as they hang on the register
# tree's leaves.
set clocks [dict get {func {clk_link clk_fab clk_cfg} shift scan_clk} $mode]
set latencies [::clock_arrival::latencies {}]
if {![dict size $latencies]} {
  clocks_fail "no register clock pin has a propagated clock at $corner in $mode mode"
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
    clocks_fail "$clock reaches no register at $corner in $mode mode"
  }
}

proc net_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
    return [sta::get_full_name [$driver instance]]
  }
  foreach port [get_ports -quiet -of_objects [$pin net]] {
    return "the [get_full_name $port] port"
  }
  return none
}

# the cell and instance that drive a pin's net
proc driver_cell {pin} {
  foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    return "[get_property $cell ref_name] [get_full_name $cell]"
  }
  return [net_driver $pin]
}

# insertion and skew by domain
# Shift mode has no insertion target and no domain skew limit, so its row is for reading only.
set insertion_target 350.0
set insertion_limits {clk_link 350.0 clk_fab 420.0 clk_cfg 420.0}
set skew_limit 80.0
set failures {}

puts ""
puts "corner $corner, $mode mode"
puts [format "%-9s %6s %8s %8s %8s %10s %10s %9s %16s  %s" clock sinks "mean ps" "min ps" "max ps" "spread ps" \
  "target ps" "limit ps" "spread limit ps" result]
foreach clock $clocks {
  set times [dict values [dict get $arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set spread [expr {$high - $low}]
  if {![dict exists $insertion_limits $clock]} {
    puts [format "%-9s %6d %8.1f %8.1f %8.1f %10.1f %10s %9s %16s  %s" $clock [llength $times] $mean $low $high \
      $spread - - - -]
    continue
  }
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

# pins of the clock tree
# The trace starts at the mode's clock port, passes every cell that carries the clock on (a clock gate only
# from its clock pin) and ends at the register and macro clock pins. Both pins of every cell on the way
# count.
proc tree_role {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {$master in $::macro_masters} {
    return macro
  }
  if {[string match ICG* $master]} {
    return [expr {$pin_name eq "CLK" ? "gate" : "other"}]
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
    return [expr {[get_property $pin is_register_clock] ? "register" : "other"}]
  }
  if {[get_full_name $cell] eq "u_clocks.u_mux"} {
    return mux
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  return logic
}

proc tree_pins {port} {
  set found [dict create $port [list [get_ports $port] port]]
  set traced {}
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$port_net eq "NULL"} {
    clocks_fail "no net on the $port port"
  }
  set pending [get_nets [$port_net getName]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set net_name [get_full_name $net]
    if {[dict exists $traced $net_name]} continue
    dict set traced $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set role [tree_role $pin]
      dict set found [get_full_name $pin] [list $pin $role]
      if {$role in {macro register other}} continue
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {$role eq "gate" && [get_property $output lib_pin_name] ne "GCLK"} continue
        dict set found [get_full_name $output] [list $output $role]
        lappend pending {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $found
}

# The traced pins must be exactly those that the timer puts on the clock network, so that a cell the trace
# does not know stops the check instead of leaving its pins out.
set tree [tree_pins [dict get {func clk_link shift scan_clk} $mode]]
set untraced {}
foreach pin [get_pins *] {
  if {[sta::is_clock $pin] && ![dict exists $tree [get_full_name $pin]]} {
    lappend untraced [get_full_name $pin]
  }
}
if {[llength $untraced]} {
  clocks_fail "[llength $untraced] clock network pins off the traced tree at $corner in $mode mode, first [lindex $untraced 0]"
}
set stray {}
set unclocked {}
dict for {name entry} $tree {
  lassign $entry pin role
  if {$role eq "other"} {
    lappend stray $name
  } elseif {$role ne "port" && ![sta::is_clock $pin]} {
    lappend unclocked $name
  }
}
if {[llength $stray]} {
  clocks_fail "the clock reaches [llength $stray] pins that are neither clock pins nor tree cell inputs, first [lindex $stray 0]"
}
if {[llength $unclocked]} {
  clocks_fail "[llength $unclocked] pins of the traced tree carry no clock at $corner in $mode mode, first [lindex $unclocked 0]"
}

# clock slew at every pin of the tree
# The limit is the constraints' clock-path transition, and at the typical corner the specification's bar of
# 60 ps, below it.
set handle [open $constraints]
set text [read $handle]
close $handle
set sdc_limits {}
foreach {- value} [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text] {
  lappend sdc_limits $value
}
if {[llength [lsort -unique -real $sdc_limits]] != 1} {
  clocks_fail "$constraints sets [llength $sdc_limits] clock-path transition limits, not one"
}
set slew_limit [lindex $sdc_limits 0]
if {$corner eq "typical"} {
  set slew_limit [expr {min($slew_limit, 60.0)}]
}

set roles {port mux buffer inverter logic gate register macro}
set role_counts {}
set role_worst {}
set role_over {}
set slew_over 0
set slew_worst -1.0
set slew_worst_pin ""
set over_nets {}
dict for {name entry} $tree {
  lassign $entry pin role
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    clocks_fail "no slew at $name at $corner in $mode mode"
  }
  dict incr role_counts $role
  dict incr role_over $role 0
  if {![dict exists $role_worst $role] || $slew > [dict get $role_worst $role]} {
    dict set role_worst $role $slew
  }
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_worst_pin $name
  }
  if {$slew > $slew_limit} {
    incr slew_over
    dict incr role_over $role
    set driver [expr {$role eq "port" ? "the $name port" : [driver_cell $pin]}]
    dict lappend over_nets $driver [list $slew $name $role]
  }
}

puts ""
puts [format "%-12s %6s %10s %9s %6s  %s" "clock slew" pins "worst ps" "limit ps" over result]
foreach role $roles {
  if {![dict exists $role_counts $role]} continue
  set over [dict get $role_over $role]
  puts [format "%-12s %6d %10.1f %9.0f %6d  %s" $role [dict get $role_counts $role] [dict get $role_worst $role] \
    $slew_limit $over [expr {$over ? "FAIL" : "PASS"}]]
}
puts [format "%-12s %6d %10.1f %9.0f %6d  %s" "all pins" [dict size $tree] $slew_worst $slew_limit $slew_over \
  [expr {$slew_over ? "FAIL" : "PASS"}]]
lassign [dict get $tree $slew_worst_pin] worst_pin worst_role
set worst_driver [expr {$worst_role eq "port" ? "the $slew_worst_pin port" : [driver_cell $worst_pin]}]
puts [format "worst clock slew %.1f ps at %s (%s, driven by %s)" $slew_worst $slew_worst_pin $worst_role $worst_driver]

# one failure for each net with pins over, worst net first
set over_worst {}
dict for {driver pins} $over_nets {
  lappend over_worst [list {*}[lindex [lsort -real -decreasing -index 0 $pins] 0] $driver [llength $pins]]
}
foreach net_worst [lsort -real -decreasing -index 0 $over_worst] {
  lassign $net_worst slew name role driver count
  lappend failures [format "clock slew %.1f ps at %s, a %s pin, over %.0f at %s in %s mode (driven by %s), %d over on the net" \
    $slew $name $role $slew_limit $corner $mode $driver $count]
}

# crossing skew
# Path enumeration keeps only the worst paths of an endpoint and misses launch registers, so the
# endpoints come from the paths and the launch registers from each endpoint's fan-in. A path to a clock
# gate's enable is captured at the gate's clock pin, and an output port is counted but not measured,
# because its capture end lies outside the block.
if {$mode eq "func"} {
  set crossings {clk_link clk_fab clk_fab clk_link clk_link clk_cfg clk_cfg clk_link}
  set pair_counts {}
  set worst_lines {}
  set gate_arrivals {}

  puts ""
  puts [format "%-9s %-9s %-10s %7s %6s %9s %9s  %s" launch capture "capture at" paths over "worst ps" "limit ps" result]
  foreach {launch capture} $crossings {
    set endpoints {}
    set ports 0
    set unmeasured {}
    set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      if {[$path_end is_output_delay]} {
        incr ports
        continue
      }
      set capture_pin [sta::get_full_name [[$path_end target_clk_path] pin]]
      if {![$path_end is_check]} {
        lappend unmeasured [sta::get_full_name [$path_end pin]]
      } elseif {[dict exists $arrivals $capture $capture_pin]} {
        dict set endpoints [$path_end pin] [list $capture_pin registers]
      } elseif {[dict exists $tree $capture_pin] && [lindex [dict get $tree $capture_pin] 1] eq "gate"} {
        if {![dict exists $gate_arrivals $capture $capture_pin]} {
          set gate_pin [lindex [dict get $tree $capture_pin] 0]
          set times [::clock_arrival::at_vertex [lindex [$gate_pin vertices] 0] rise]
          if {![dict exists $times $capture $corner]} {
            clocks_fail "no $capture arrival at the clock gate pin $capture_pin at $corner"
          }
          dict set gate_arrivals $capture $capture_pin [sta::time_sta_ui [dict get $times $capture $corner]]
        }
        dict set endpoints [$path_end pin] [list $capture_pin gates]
      } else {
        lappend unmeasured [sta::get_full_name [$path_end pin]]
      }
    }
    if {[llength $unmeasured]} {
      lappend failures [format "%d crossing paths from %s to %s at %s have no capture clock pin on the tree, first %s" \
        [llength $unmeasured] $launch $capture $corner [lindex $unmeasured 0]]
    }

    set counts {registers 0 gates 0}
    set over {registers 0 gates 0}
    set worst {}
    dict for {endpoint capture_entry} $endpoints {
      lassign $capture_entry capture_pin end
      if {$end eq "gates"} {
        set capture_time [dict get $gate_arrivals $capture $capture_pin]
      } else {
        set capture_time [dict get $arrivals $capture $capture_pin]
      }
      foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
        set launch_pin [sta::get_full_name $start]
        if {![dict exists $arrivals $launch $launch_pin]} continue
        set launch_time [dict get $arrivals $launch $launch_pin]
        set skew [expr {$launch_time - $capture_time}]
        dict incr counts $end
        if {abs($skew) > $skew_limit} {
          dict incr over $end
        }
        if {![dict exists $worst $end] || abs($skew) > abs([lindex [dict get $worst $end] 0])} {
          dict set worst $end [list $skew $launch_pin $launch_time $capture_pin $capture_time]
        }
      }
    }
    dict incr pair_counts [lsort [list $launch $capture]] [expr {[dict get $counts registers] + [dict get $counts gates]}]

    foreach end {registers gates} {
      set count [dict get $counts $end]
      if {$count == 0} {
        puts [format "%-9s %-9s %-10s %7d %6d %9s %9.0f  %s" $launch $capture $end 0 0 - $skew_limit none]
        continue
      }
      lassign [dict get $worst $end] skew launch_pin launch_time capture_pin capture_time
      set detail [format "launch %s at %.1f ps, capture %s at %.1f ps" $launch_pin $launch_time $capture_pin $capture_time]
      if {$end eq "gates"} {
        append detail ", gate clock driven by [net_driver [lindex [dict get $tree $capture_pin] 0]]"
      }
      set result PASS
      if {abs($skew) > $skew_limit} {
        set result FAIL
        lappend failures [format "%s to %s crossing skew %.1f ps at %s over %.0f at %s (%s), %d paths over" $launch \
          $capture $skew $corner $skew_limit [expr {$end eq "gates" ? "a clock gate" : "a register"}] $detail \
          [dict get $over $end]]
      }
      puts [format "%-9s %-9s %-10s %7d %6d %9.1f %9.0f  %s" $launch $capture $end $count [dict get $over $end] $skew \
        $skew_limit $result]
      lappend worst_lines "worst $launch to $capture at $end: $detail"
    }
    puts [format "%-9s %-9s %-10s %7d %6s %9s %9s  %s" $launch $capture ports $ports - - - -]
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
}

if {[llength $failures]} {
  puts ""
}
foreach failure $failures {
  puts "CLOCKS FAIL: $failure"
}
puts "corner $corner, $mode mode: [expr {[llength $failures] ? "fail" : "pass"}]"
