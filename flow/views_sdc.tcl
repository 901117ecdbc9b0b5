source flow/lib.tcl

# Each mode's constraints are written in a session of their own, resolved against the built tree.
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views
open_stage final
# The port budgets name the register clock pin nearest the mean arrival, which needs the wires: the slow
# corner's extracted parasitics from the timing-model sessions.
set_parasitics
read_spef $views/llr_slow.spef

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/llr_$mode.sdc
