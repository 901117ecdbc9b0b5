# expect: macro placement faults
source flow/lib.tcl
open_stage floorplan
set inst [lindex [macros *rx_memory*] 3]
$inst setPlacementStatus PLACED
$inst setOrient R180
source flow/check_macros.tcl
