source flow/lib.tcl
open_stage scan
read_constraints constraints/func.sdc
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# configuration registers beside the AXI4-Lite pins
# Placed by their fanout, a few configuration registers (u_regs.reinit and u_regs.stats_clear among them)
# sat 70 to 114 um from the rest of the clk_cfg domain, and the tree gave them a leaf of their own whose
# routed feed moved their arrival by 45 ps between runs 12 and 13. The domain's registers are kept in a
# region just above the replay buffer, beside the AXI4-Lite pins on the west edge, so that ordinary leaves
# serve them and their crossings into clk_link take their length on the data side. The detailed placer
# keeps every other cell out of a region, so it is sized to the registers at a quarter of its area and
# leaves the port buffers along the edge their room.
set block [ord::get_db_block]
set config_registers [all_registers -cells -clock clk_cfg]
if {[llength $config_registers] < 100} {
  fail "expected the configuration registers on clk_cfg, found [llength $config_registers]"
}
set register_area 0.0
foreach cell $config_registers {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set register_area [expr {$register_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set region_height [expr {ceil(sqrt($register_area / 0.25 / 2.0) / $row_height) * $row_height}]
set region_width [expr {2.0 * $region_height}]
set core [$block getCoreArea]
set region_bottom 0
foreach inst [macros *replay*] {
  set region_bottom [expr {max($region_bottom, [[$inst getBBox] yMax])}]
}
set region_bottom [expr {$region_bottom + [dbu $macro_halo]}]
set region_left [expr {[$core xMin] + [dbu $macro_channel]}]
set region [odb::dbRegion_create $block config_registers]
odb::dbBox_create $region $region_left $region_bottom \
  [expr {$region_left + [dbu $region_width]}] [expr {$region_bottom + [dbu $region_height]}]
set group [odb::dbGroup_create $region config_registers]
foreach cell $config_registers {
  $group addInst [sta::sta_to_db_inst $cell]
}
puts [format "configuration registers %d (%.1f um2) in %.1f x %.1f um at %.1f %.1f" [llength $config_registers] \
  $register_area $region_width $region_height [microns $region_left] [microns $region_bottom]]

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains by location
source flow/stitch.tcl

# port buffers
# The scan controls, which buffer_ports leaves out under case analysis, have had theirs since the floorplan,
# and the scan inputs get theirs here, once the chains are stitched to them.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [get_nets [[$bterm getNet] getName]]
  insert_buffer -net $net -buffer_cell $port_buffer -buffer_name [string map {[ _ ] {}} [$bterm getName]]_buffer
}

# tie cells
# Synthesis leaves one tie-high cell for the 1,024 write-mask pins of the register files, so each
# load gets a tie cell of its own beside it.
repair_tie_fanout -separation 1 [join $tie_high /]
repair_tie_fanout -separation 1 [join $tie_low /]
estimate_parasitics -placement

# repair and legal placement
repair_design_all
repair_setup 20
detailed_placement
mirror_cells
check_placement -verbose
global_connect

check_constraints
save_stage place
