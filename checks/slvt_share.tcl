#!/usr/bin/env tclsh
# Usage: tclsh checks/slvt_share.tcl NETLIST [LIMIT_PCT]
# Physical-only cells (taps, fillers, decaps) are left out of the count, so that they cannot dilute the share.

set netlist [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? double([lindex $argv 1]) : 25.0}]

if {![file readable $netlist]} {
  puts "SLVT FAIL: no netlist at $netlist"
  exit 1
}

set counts [dict create R 0 L 0 SL 0]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $line - base vt]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
  dict incr counts $vt
}
close $channel

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "SLVT FAIL: no standard cells read from $netlist"
  exit 1
}

# share of the standard cells
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $limit} {
  puts [format "SLVT FAIL: %.2f%% of cells, limit %.1f%%" $share $limit]
  exit 1
}
puts [format "SLVT PASS: %.2f%% of cells, limit %.1f%%" $share $limit]
