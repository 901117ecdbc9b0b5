# The buffer that drives the longest net of the scan clock ahead of the root mux is swapped for a hold
# buffer, so that shift mode sees a slow clock edge there while the functional tree stays as it was. A swap
# keeps the extracted parasitics of the net, and the flow never places this cell, so it names the damage.
set weak_master HB1xp67_ASAP7_75t_SL
set block [ord::get_db_block]
set mux [$block findInst u_clocks.u_mux]
if {$mux eq "NULL"} {
  puts "case error: no root clock mux"
  exit 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $weak_master} {
    puts "case error: [$inst getName] is already a $weak_master"
    exit 1
  }
}

# nets from the mux's test clock input back to the scan_clk port, through buffers
set nets {}
set net [[$mux findITerm B1] getNet]
while {1} {
  if {$net eq "NULL"} {
    puts "case error: the root mux's test clock input does not reach scan_clk"
    exit 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  lappend nets $net
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    puts "case error: [$inst getName] drives the scan clock ahead of the root mux"
    exit 1
  }
  set net [[$inst findITerm A] getNet]
}
if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] scan_clk] < 0 || ![llength $nets]} {
  puts "case error: no buffered scan clock net ahead of the root mux"
  exit 1
}

# hold buffer in place of the driver of the longest net
set longest ""
set longest_length -1
foreach net $nets {
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $longest_length} {
    set longest $net
    set longest_length [expr {[$box dx] + [$box dy]}]
  }
}
set driver [[$longest getFirstOutput] getInst]
$driver swapMaster [[ord::get_db] findMaster $weak_master]
puts "[$driver getName] drives [$longest getName] as a $weak_master"
