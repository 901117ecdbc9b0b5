# expect: FLOW FAIL: abstract: 1 faults, for example {div_sync differs from the layout}
# div_sync read one track east of where the layout has it
dict set placed div_sync [lmap box [dict get $placed div_sync] {lreplace $box 1 3 [expr {[lindex $box 1] + 96}] [lindex $box 2] [expr {[lindex $box 3] + 96}]}]
