source flow/corners.tcl
set corners {slow SS}
open_corners eco_last_route
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# The ECO's threshold swaps are made in the last hold round (flow/eco_hold_last.tcl), on the rerouted database.

# fill
# each threshold flavour needs its own fillers, SLVT too once setup repair has used it
set fill_masters {}
foreach tag [concat $vt_tags $repair_vt_tags] {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_masters
global_connect

# final checks
check_placement -verbose
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    check_antennas -report_file $reports/final_antennas.txt
    if {[ant::antenna_violation_count] > 0} {
      fail "antenna violations in the final layout"
    }
    break
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets have no wires, for example [lrange $unrouted 0 4]"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# router's last violations
set drc_count 0
foreach report {eco_last_drc.rpt eco_clock_drc.rpt eco_slew_drc.rpt eco_drc.rpt route_drc.rpt} {
  if {[file exists $reports/$report]} {
    set file [open $reports/$report]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
    break
  }
}

set summary [open $reports/final_summary.txt w]
puts $summary [format "%-24s %d" instances [llength [$block getInsts]]]
puts $summary [format "%-24s %d" "router violations" $drc_count]
close $summary
if {$drc_count} {
  fail "the router left $drc_count violations"
}

# database and DEF before extraction, which drops the router's patch wires
write_db $build/final.odb
write_def $build/final.def

# setup at the slow corner on the extracted layout
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_tree final
report_corners final
