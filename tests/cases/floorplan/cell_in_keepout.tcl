# expect: lies in the keep-out of
set macro [lindex [macros *rx_memory*] 0]
set box [$macro getBBox]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {[$box xMax] + [dbu 0.5]}] [$box yMin]
