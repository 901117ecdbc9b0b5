source flow/lib.tcl

# Each mode's constraints are written in a session of their own, resolved against the built tree.
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views
open_stage final

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/llr_$mode.sdc
