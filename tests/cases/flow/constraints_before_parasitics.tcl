# expect: read after the tree but before the session's parasitics
source flow/lib.tcl
open_stage place
set ::clock_tree_built 1
read_constraints constraints/func.sdc
