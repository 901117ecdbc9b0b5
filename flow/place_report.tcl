source flow/lib.tcl
open_stage place
read_constraints constraints/func.sdc
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

proc slack_ps {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

# {worst total failing} over the endpoints; with collect, the failing endpoints are also kept by register name
proc slack_summary {collect args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set worst inf
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [slack_ps $path_end]
    set worst [expr {min($worst, $slack)}]
    if {$slack >= 0} continue
    set total [expr {$total + $slack}]
    incr failing
    if {!$collect} continue
    set endpoint [register_name [get_full_name [[$path_end vertex] pin]]]
    set startpoint [register_name [get_full_name [lindex [[$path_end path] pins] end]]]
    if {[dict exists $::failing_groups $endpoint]} {
      lassign [dict get $::failing_groups $endpoint] count group_worst group_start
    } else {
      lassign {0 inf ""} count group_worst group_start
    }
    incr count
    if {$slack < $group_worst} {
      set group_worst $slack
      set group_start $startpoint
    }
    dict set ::failing_groups $endpoint [list $count $group_worst $group_start]
  }
  return [list $worst $total $failing]
}

# a register's name without its bit index, cell suffix and pin
proc register_name {pin} {
  regsub {/[^/]*$} $pin {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  return $name
}

# setup slack by clock and by clock pair
set clocks {clk_link clk_fab clk_cfg}
set failing_groups {}
set timing [open $reports/place_timing.txt w]
puts $timing "Placed design at the slow corner (SS), ideal clocks, wires estimated from placement, func constraints.\n"
puts $timing [format "%-10s %-10s %10s %12s %8s" launch capture "WNS ps" "TNS ps" failing]
set pairs {}
foreach capture $clocks {
  foreach launch $clocks {
    set figures [slack_summary 0 -from [get_clocks $launch] -to [get_clocks $capture]]
    if {[llength $figures]} {
      puts $timing [format "%-10s %-10s %10.1f %12.1f %8d" $launch $capture {*}$figures]
      lappend pairs $launch $capture
    }
  }
}
puts $timing ""
puts $timing [format "%-10s %10s %12s %8s" capture "WNS ps" "TNS ps" failing]
foreach capture $clocks {
  set figures [slack_summary 1 -to [get_clocks $capture]]
  if {[llength $figures]} {
    puts $timing [format "%-10s %10.1f %12.1f %8d" $capture {*}$figures]
    puts [format "placed WNS %s %.1f ps, TNS %.1f ps" $capture {*}[lrange $figures 0 1]]
  }
}
puts $timing "\nFailing endpoints by register, worst first\n"
puts $timing [format "%8s %6s  %-60s %s" "WNS ps" count endpoint "worst startpoint"]
foreach {endpoint figures} [lsort -stride 2 -index {1 1} -real $failing_groups] {
  lassign $figures count worst startpoint
  puts $timing [format "%8.1f %6d  %-60s %s" $worst $count $endpoint $startpoint]
}
puts $timing ""
foreach {launch capture} $pairs {
  puts $timing "Worst path from $launch to $capture\n"
  close $timing
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -group_path_count 1 \
    -path_group $capture -fields {fanout cap slew} -digits 1 >> $reports/place_timing.txt
  set timing [open $reports/place_timing.txt a]
}
close $timing
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set usage [open $reports/place_utilization.txt w]
puts $usage [format "standard cells  %10.1f um2" $cell_area]
puts $usage [format "macros          %10.1f um2" $macro_area]
puts $usage [format "core            %10.1f um2" $core_area]
puts $usage [format "utilization     %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $usage [format "free area used  %10.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $usage
puts [format "placed utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# congestion from a global route
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
