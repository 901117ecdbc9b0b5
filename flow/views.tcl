source flow/lib.tcl

# Each corner's timing model is written in a session of its own, because with several corners loaded the
# fast model would take the slow clock-to-output times. The models come from the functional constraints
# without the port driving cell, which the reading level adds again.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set views $build/views
file mkdir $views
open_stage final $tag
set block [ord::get_db_block]

# parasitics
# The kit's rule file holds a single RC model, so the three corners' files carry the same parasitics.
set_parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/llr_$corner.spef
read_spef $views/llr_$corner.spef

# constraints
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
rename ::set_driving_cell {}
rename ::flow_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/llr_${corner}_model.sdc
set file [open $views/llr_${corner}_model.sdc]
set driven [regexp -line {^set_driving_cell} [read $file]]
close $file
file delete $views/llr_${corner}_model.sdc
if {$driven} {
  fail "a port driving cell is left in the timing model's constraints"
}

write_timing_model -library_name llr_$corner -cell_name $design $views/llr_$corner.lib

# supply pins of the model
# The writer lists VDD and VSS as signal inputs, so they are made supply pins at the corner's voltage, as the
# kit's cell libraries have them.
set file [open $views/llr_$corner.lib]
set text [read $file]
close $file
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text - volts]} {
  fail "no nominal voltage in the $corner model"
}
regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $text "\n\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);\n" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set count [regsub "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
  if {$count != 1} {
    fail "no $net input in the $corner model"
  }
}
set file [open $views/llr_$corner.lib w]
puts -nonewline $file $text
close $file

if {$corner ne "slow"} {
  exit
}

# netlist without physical-only cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/llr.v

# abstract
# The writer's blockages are one box over the occupied area on every layer, implants and mesh included.
# They are replaced by the whole outline on the signal layers M1 to M7 and the straps themselves on M8,
# so that the M9 supply pins stay the only geometry above them.
write_abstract_lef -bloat_occupied_layers $views/llr_bloated.lef
set file [open $views/llr_bloated.lef]
set text [read $file]
close $file
file delete $views/llr_bloated.lef

set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set blockages "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append blockages "    LAYER $layer ;\n      RECT $outline ;\n"
}
append blockages "    LAYER M8 ;\n"
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      append blockages [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
append blockages "  END\n"
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  fail "no blockage section in the abstract"
}
set text "[string range $text 0 $start]$blockages[string range $text [expr {$end + 7}] end]"
set file [open $views/llr.lef w]
puts -nonewline $file $text
close $file

# layout
file copy -force $build/final.def $views/llr.def
file copy -force $build/final.gds $views/llr.gds
