source flow/lib.tcl
source scripts/clock_domains.tcl

proc figures_fail {message} {
  puts "FIGURES FAIL: $message"
  exit 1
}

set database $build/final.odb
set damage [expr {[info exists env(RELEASE_DAMAGE)] ? $env(RELEASE_DAMAGE) : ""}]
set report $build/reports/release_figures.txt
if {$damage ne ""} {
  set report $build/reports/release_figures_[file rootname [file tail $damage]].txt
}

if {![file readable $database]} {
  figures_fail "no database at $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  figures_fail "no design in $database"
}

# a damage case for the script's own test
if {$damage ne ""} {
  source $damage
}

set standard_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr standard_cells
  }
}
if {!$standard_cells} {
  figures_fail "no standard cells in $database"
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# clock network
if {[catch {clock_domains} clock_cells]} {
  figures_fail "clock network not traced: $clock_cells"
}

# cells by kind
set kinds {
  logic "logic"
  registers "registers"
  clock_gates "clock gates"
  clock_tree "clock tree buffers and root mux"
  hold "hold buffers"
  repair "buffers and inverters from repair and the flow"
  port "port buffers"
  ties "tie cells"
  macros "macros"
  taps "tap cells"
  decaps "decaps"
  fillers "fillers"
}
set counts {}
set areas {}
dict for {kind text} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      set clocked 1
    }
  }
  set on_tree [expr {[dict exists $clock_cells $name] && [lindex [dict get $clock_cells $name] 1] in {root gate buffer}}]

  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $master_name]} {
    set kind taps
  } elseif {[string match DECAP* $master_name]} {
    set kind decaps
  } elseif {[string match FILLER* $master_name]} {
    set kind fillers
  } elseif {[regexp {^TIE(HI|LO)} $master_name]} {
    set kind ties
  } elseif {[string match ICG* $master_name]} {
    set kind clock_gates
  } elseif {$on_tree} {
    set kind clock_tree
  } elseif {$clocked} {
    set kind registers
  } elseif {[string match HB* $master_name] || [regexp {^hold\d+$} $name]} {
    # Hold repair names its buffers holdN. A few were later resized to ordinary buffers by setup repair.
    set kind hold
  } elseif {[regexp {^(BUF|INV)} $master_name] && [regexp {^(input|output)\d+$} $name]} {
    set kind port
  } elseif {[regexp {^(BUF|INV)} $master_name] && ![regexp {^_\d+_$} $name]} {
    set kind repair
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [area $inst]}]
}

foreach {kind text} {registers registers clock_tree "clock tree cells" clock_gates "clock gates" macros macros logic "logic cells"} {
  if {[dict get $counts $kind] == 0} {
    figures_fail "no $text in $database"
  }
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
  figures_fail "no core area in $database"
}
set physical_area [expr {[dict get $areas taps] + [dict get $areas decaps] + [dict get $areas fillers]}]
set cell_area 0.0
foreach kind {logic registers clock_gates clock_tree hold repair port ties} {
  set cell_area [expr {$cell_area + [dict get $areas $kind]}]
}
set macro_area [dict get $areas macros]

# SLVT share, counted by the sign-off check on a netlist of this database
set netlist [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] release_figures_[pid].v]
write_verilog $netlist
catch {exec tclsh checks/slvt_share.tcl $netlist} slvt_output
file delete $netlist
if {![regexp {cells (\d+): LVT (\d+), RVT (\d+), SLVT (\d+)} $slvt_output - vt_total lvt rvt slvt] ||
    ![regexp {SLVT (PASS|FAIL): ([\d.]+)% of cells, limit ([\d.]+)%} $slvt_output - slvt_result slvt_share slvt_limit]} {
  figures_fail "SLVT share not counted: [string trim $slvt_output]"
}

# table
set lines {}
lappend lines "release figures of $database"
lappend lines ""
lappend lines [format "%-50s %12s" "area" "um2"]
lappend lines [format "%-50s %12.1f" "core" $core_area]
lappend lines [format "%-50s %12.1f" "macros" $macro_area]
lappend lines [format "%-50s %12.1f" "standard cells without taps, decaps and fillers" $cell_area]
lappend lines [format "%-50s %12.1f" "taps, decaps and fillers" $physical_area]
lappend lines [format "%-50s %11.1f%%" "utilization without taps, decaps and fillers" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines [format "%-50s %11.1f%%" "utilization with them" \
  [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
lappend lines ""
lappend lines [format "%-50s %12s %12s" "cells by kind" count "area um2"]
set logical_count 0
dict for {kind text} $kinds {
  lappend lines [format "%-50s %12d %12.1f" $text [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {macros taps decaps fillers}} {
    incr logical_count [dict get $counts $kind]
  }
}
lappend lines [format "%-50s %12d %12.1f" "standard cells without taps, decaps and fillers" $logical_count $cell_area]
lappend lines [format "%-50s %12d" "all instances" [llength [$block getInsts]]]
lappend lines ""
lappend lines [format "%-50s %12s" "threshold voltage" cells]
lappend lines [format "%-50s %12d" "LVT" $lvt]
lappend lines [format "%-50s %12d" "RVT" $rvt]
lappend lines [format "%-50s %12d" "SLVT" $slvt]
lappend lines [format "%-50s %11.2f%%" "SLVT share, limit $slvt_limit%" $slvt_share]

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "release figures written to $report"
