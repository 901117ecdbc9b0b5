source flow/lib.tcl

set corners {slow SS fast FF}

proc open_corners {stage} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $::corners]
  dict for {corner tag} $::corners {
    foreach lib [concat [layout_libs $tag] [macro_libs]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build/$stage.odb
}

proc worst_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  set worst inf
  foreach path_end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

proc report_corners {stage} {
  set reports $::build/reports
  file mkdir $reports
  set summary [open $reports/${stage}_timing.txt w]
  puts $summary [format "%-6s %12s %12s" corner "setup WNS ps" "hold WNS ps"]
  foreach corner [dict keys $::corners] {
    set line [format "%-6s %12.1f %12.1f" $corner [worst_slack $corner max] [worst_slack $corner min]]
    puts $summary $line
    puts "$stage $line"
  }
  close $summary
  foreach corner [dict keys $::corners] {
    report_checks -path_delay max -scenes $corner -fields {fanout cap slew} -digits 1 >> $reports/${stage}_timing.txt
    report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1 >> $reports/${stage}_timing.txt
  }
  report_tns -digits 1 >> $reports/${stage}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# insertion delay and skew by clock, from the registers' mean arrival at each corner
proc report_tree {stage} {
  file mkdir $::build/reports
  set tree [open $::build/reports/${stage}_clocks.txt w]
  puts $tree [format "%-10s %-6s %10s %10s %10s %10s" clock corner "mean ps" "min ps" "max ps" "spread ps"]
  foreach clock {clk_link clk_fab clk_cfg} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set times {}
      dict for {pin corner_times} $pins {
        lappend times [dict get $corner_times $corner]
      }
      set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
      set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
      set line [format "%-10s %-6s %10.1f %10.1f %10.1f %10.1f" $clock $corner [sta::time_sta_ui $mean] $low $high [expr {$high - $low}]]
      puts $tree $line
      puts "$stage $line"
    }
  }
  close $tree
  report_clock_skew -setup -digits 1 >> $::build/reports/${stage}_clocks.txt
  report_clock_skew -hold -digits 1 >> $::build/reports/${stage}_clocks.txt
}

# slew pins over their limit, reported to a file and counted
proc slew_violations {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set listed [regexp -all -line {\(VIOLATED\)$} [read $handle]]
  close $handle
  set count [sta::max_slew_violation_count]
  if {$listed != $count} {
    fail "$file lists $listed slew violators, the timer counts $count"
  }
  return $count
}
