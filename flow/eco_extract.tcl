source flow/corners.tcl
set corners {slow SS}
# the routed design, a clock round's database, or an ECO session's database before the next session
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "route"}]
open_corners $stage
set_parasitics

# parasitics for the next repair session or clock round
# Extraction drops the router's patch wires from the session's copy of the database, so it runs in a
# session of its own that must never save it, and the sessions that edit read its parasitics and keep every
# wire.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${stage}_extracted.spef
read_spef -corner slow $build/${stage}_extracted.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners ${stage}_extracted
