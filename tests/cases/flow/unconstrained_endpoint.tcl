# expect: check_setup is not clean
source flow/lib.tcl
open_stage place
set copy $build/tests/unconstrained.sdc
file mkdir [file dirname $copy]
set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
set handle [open $copy w]
puts $handle [regsub -all -line {^set_output_delay .*\$config_outputs$} $text ""]
close $handle
read_constraints $copy
check_constraints
