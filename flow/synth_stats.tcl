package require json

lassign $argv stat_file
set libs [lrange $argv 1 end]

# cell areas from the libraries
set area_of [dict create]
foreach lib $libs {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach {- name area} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^\{\}]*?area\s*:\s*([0-9.eE+-]+)} $text] {
    dict set area_of $name $area
  }
}

set handle [open $stat_file]
set stat [json::json2dict [read $handle]]
close $handle
set module [lindex [dict values [dict get $stat modules]] 0]

set groups {all 0 logic 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 lvt 0 rvt 0 slvt 0}
set areas $groups
dict for {cell count} [dict get $module num_cells_by_type] {
  if {![dict exists $area_of $cell]} {
    error "no area for $cell"
  }
  set area [expr {$count * [dict get $area_of $cell]}]
  set kinds all
  if {[regexp {^fake} $cell]} {
    lappend kinds macros
  } else {
    if {[regexp {^(BUF|HB)} $cell]} {
      lappend kinds buffers
    } elseif {[regexp {^TIE} $cell]} {
      lappend kinds ties
    } else {
      lappend kinds logic
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
      lappend kinds registers
    }
    if {[regexp {^ICG} $cell]} {
      lappend kinds clock_gates
    }
    switch -regexp -- $cell {
      {_SL$} { lappend kinds slvt }
      {_L$} { lappend kinds lvt }
      {_R$} { lappend kinds rvt }
    }
  }
  foreach kind $kinds {
    dict incr groups $kind $count
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
}

set standard [expr {[dict get $groups all] - [dict get $groups macros]}]
set standard_area [expr {[dict get $areas all] - [dict get $areas macros]}]
set rows [list \
  "standard cells" $standard $standard_area \
  "without buffers and ties" [dict get $groups logic] [dict get $areas logic] \
  "buffers" [dict get $groups buffers] [dict get $areas buffers] \
  "tie cells" [dict get $groups ties] [dict get $areas ties] \
  "registers" [dict get $groups registers] [dict get $areas registers] \
  "clock gates" [dict get $groups clock_gates] [dict get $areas clock_gates] \
  "LVT" [dict get $groups lvt] [dict get $areas lvt] \
  "RVT" [dict get $groups rvt] [dict get $areas rvt] \
  "SLVT" [dict get $groups slvt] [dict get $areas slvt] \
  "macros" [dict get $groups macros] [dict get $areas macros] \
  "total" [dict get $groups all] [dict get $areas all]]
puts [format "%-26s %8s %12s" "" cells "area um2"]
foreach {label count area} $rows {
  puts [format "%-26s %8d %12.1f" $label $count $area]
}
puts [format "SLVT share %.1f%% of standard cells" [expr {100.0 * [dict get $groups slvt] / max($standard, 1)}]]
