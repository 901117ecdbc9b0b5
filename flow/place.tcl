source flow/lib.tcl
open_stage scan
read_constraints constraints/func.sdc
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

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
optimize_mirroring
check_placement -verbose
global_connect

check_constraints
save_stage place
