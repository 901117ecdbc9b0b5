# expect: supply pins are not on their net
source flow/lib.tcl
open_stage pdn
[[lindex [macros *replay*] 0] findITerm VDD] disconnect
source flow/check_supply.tcl
