# The longest net of the scan clock ahead of the root mux is driven through a hold buffer, the kit's weakest,
# so that shift mode sees a slow clock edge there while the functional tree stays as it was.
set block [ord::get_db_block]
set mux [$block findInst u_clocks.u_mux]
if {$mux eq "NULL"} {
  puts "case error: no root clock mux"
  exit 1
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

# hold buffer between the driver of the longest net and the net
set longest ""
set longest_length -1
foreach net $nets {
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $longest_length} {
    set longest $net
    set longest_length [expr {[$box dx] + [$box dy]}]
  }
}
set driver [$longest getFirstOutput]
lassign [[$driver getInst] getLocation] x y
set net [odb::dbNet_create $block weak_scan_clock_net]
$net setSigType CLOCK
$driver disconnect
$driver connect $net
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] weak_scan_clock]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $longest
puts "weak buffer ahead of [$longest getName]"
