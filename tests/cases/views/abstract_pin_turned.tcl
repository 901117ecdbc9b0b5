# expect: FLOW FAIL: the slow model and the abstract differ in 2 pins
# div_sync read as an output in the abstract
lset pins [lsearch $pins {div_sync *}] {div_sync output}
