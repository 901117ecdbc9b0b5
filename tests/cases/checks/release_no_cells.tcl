# Every standard cell is removed, so that only the macros and the nets are left.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed standard cells removed"
