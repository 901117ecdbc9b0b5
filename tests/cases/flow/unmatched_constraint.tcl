# expect: matches nothing
source flow/lib.tcl
open_stage place
set copy $build/tests/unmatched.sdc
file mkdir [file dirname $copy]
file copy -force constraints/func.sdc $copy
set handle [open $copy a]
puts $handle "set_false_path -hold -from \[get_ports rst_unknown_n\]"
close $handle
read_constraints $copy
