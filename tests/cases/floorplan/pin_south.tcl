# expect: is not on the pin side
set bterm [[ord::get_db_block] findBTerm "mac_tx_tdata\[0\]"]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set depth [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 0 $x1 $depth
$pin setPlacementStatus PLACED
