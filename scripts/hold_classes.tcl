source flow/lib.tcl
source scripts/clock_domains.tcl

proc hold_fail {message} {
  puts "HOLD CLASSES FAIL: $message"
  exit 1
}

set database $build/final.odb
if {![file readable $database]} {
  hold_fail "no database at $database"
}
if {[catch {open_stage final} message]} {
  hold_fail "libraries or database not read: $message"
}
set block [ord::get_db_block]

if {[catch {clock_domains} clock_cells]} {
  hold_fail "clock network not traced: $clock_cells"
}

# hold buffers
# Hold repair names its buffers holdN in HB cells. A few were later resized to ordinary buffers by setup
# repair and keep the name.
set holds {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] || [regexp {^hold\d+$} [$inst getName]]} {
    lappend holds [$inst getName]
  }
}
if {![llength $holds]} {
  hold_fail "no hold buffers in $database"
}

# the cells of one repair session, named one a line in a file that the session wrote
set report_name hold_classes
if {[info exists ::env(HOLD_CLASSES_NAMES)] && $::env(HOLD_CLASSES_NAMES) ne ""} {
  set list_file $::env(HOLD_CLASSES_NAMES)
  if {![file readable $list_file]} {
    hold_fail "no list of cells at $list_file"
  }
  set handle [open $list_file]
  set named [split [string trim [read $handle]] \n]
  close $handle
  set holds {}
  foreach name $named {
    if {$name eq ""} continue
    if {[$block findInst $name] eq "NULL"} {
      hold_fail "$name, named in $list_file, is not in $database"
    }
    if {[get_pins -quiet $name/Y] eq ""} {
      hold_fail "$name, named in $list_file, is not a buffer"
    }
    lappend holds $name
  }
  if {![llength $holds]} {
    hold_fail "no cells named in $list_file"
  }
  set report_name hold_classes_[file rootname [file tail $list_file]]
}

# clock that launches or captures at a port, as the constraints give it
proc port_clock {name} {
  foreach {pattern clock} {mac_* clk_link os_* clk_link div_sync clk_link rst_link_n clk_link
                           fab_* clk_fab rst_fab_n clk_fab cfg_* clk_cfg rst_cfg_n clk_cfg} {
    if {[string match $pattern $name]} {
      return $clock
    }
  }
  return ""
}

proc short {clock} {
  return [string map {clk_ ""} $clock]
}

# Each buffer is classed by the endpoints that it reaches and the registers or ports that reach it. A
# buffer that feeds a macro pin counts as a macro input and one on a scan input as scan shift, even
# where the same net also reaches other endpoints.
set classes {}
set class_endpoints {}
set examples {}
set mixed 0
foreach name $holds {
  set output [get_pins -quiet $name/Y]
  set input [get_pins -quiet $name/A]
  if {![llength $output] || ![llength $input]} {
    hold_fail "hold buffer $name has no A or Y pin"
  }

  set macro 0
  set shift 0
  set captures {}
  set to_ports 0
  set endpoints [get_fanout -from $output -endpoints_only -flat]
  foreach endpoint $endpoints {
    if {[$endpoint is_top_level_port]} {
      incr to_ports
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    set pin_name [get_property $endpoint lib_pin_name]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    } elseif {$pin_name in {SI SE}} {
      set shift 1
    } else {
      set clock ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          set clock [pin_clock $clock_cells $inst [[$iterm getMTerm] getName]]
        }
      }
      if {$clock eq ""} {
        hold_fail "no clock found at [$inst getName], fed by $name"
      }
      lappend captures $clock
    }
  }

  set launches {}
  set from_ports 0
  foreach start [get_fanin -to $input -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      set port [get_full_name $start]
      if {[string match scan_* $port]} {
        set shift 1
        continue
      }
      set clock [port_clock $port]
      incr from_ports
    } else {
      set clock [pin_clock $clock_cells [sta::sta_to_db_inst [get_cells -of_objects $start]] [get_property $start lib_pin_name]]
    }
    if {$clock ne ""} {
      lappend launches $clock
    }
  }
  set captures [lsort -unique $captures]
  set launches [lsort -unique $launches]

  if {$macro} {
    set class "macro inputs"
  } elseif {$shift} {
    set class "scan shift"
  } elseif {![llength $captures] && $to_ports} {
    set class "to output ports"
  } elseif {![llength $captures] || ![llength $launches]} {
    set class "no register at one end"
  } elseif {[llength $captures] == 1 && $launches eq $captures} {
    set class "within $captures"
    if {$from_ports} {
      append class ", from input ports"
    }
  } else {
    set pairs {}
    foreach launch $launches {
      foreach capture $captures {
        if {$launch ne $capture} {
          lappend pairs "[short $launch] to [short $capture]"
        }
      }
    }
    set class "crossing [join $pairs {, }]"
  }
  if {$macro + $shift + ([llength $captures] > 0) > 1} {
    incr mixed
  }
  dict incr classes $class
  foreach endpoint $endpoints {
    dict set class_endpoints $class [get_full_name $endpoint] 1
  }
  if {![dict exists $examples $class]} {
    dict set examples $class "$name to [get_full_name [lindex $endpoints 0]]"
  }
}

# table
set order {}
foreach clock {clk_link clk_fab clk_cfg} {
  lappend order "within $clock" "within $clock, from input ports"
}
foreach class [lsort [dict keys $classes]] {
  if {[string match crossing* $class]} {
    lappend order $class
  }
}
lappend order "scan shift" "macro inputs" "to output ports" "no register at one end"

set total [llength $holds]
set lines {}
lappend lines "hold buffers of $database by the path they sit on[expr {$report_name eq "hold_classes" ? "" : ", those named in $list_file"}]"
lappend lines ""
lappend lines [format "%-34s %8s %7s %10s  %s" class buffers share endpoints example]
foreach class $order {
  if {![dict exists $classes $class]} {
    if {[regexp {^within clk_[a-z]+$|^scan shift$|^macro inputs$} $class]} {
      lappend lines [format "%-34s %8d %6.1f%% %10d" $class 0 0.0 0]
    }
    continue
  }
  set count [dict get $classes $class]
  lappend lines [format "%-34s %8d %6.1f%% %10d  %s" $class $count [expr {100.0 * $count / $total}] \
    [dict size [dict get $class_endpoints $class]] [dict get $examples $class]]
}
lappend lines [format "%-34s %8d" total $total]
lappend lines ""
lappend lines "Endpoints are the distinct timing endpoints that the class's buffers reach."
lappend lines "$mixed buffers reach endpoints of more than one kind (macro, scan and data) and are counted once."

set report $build/reports/$report_name.txt
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
