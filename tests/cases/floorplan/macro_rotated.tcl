# expect: has orientation R90
set inst [lindex [macros *replay*] 0]
$inst setPlacementStatus PLACED
$inst setOrient R90
