# One leaf net of clk_link is driven through a small buffer, so that its registers see a slow clock edge.
set block [ord::get_db_block]
set gate [$block findInst u_clocks.u_gate_link]
if {$gate eq "NULL"} {
  puts "case error: no link clock gate"
  exit 1
}

# leaf nets below the link gate
set leaves {}
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
      incr registers
    }
  }
  if {$registers && [$net getFirstOutput] ne "NULL"} {
    lappend leaves [$net getName]
  }
}
if {![llength $leaves]} {
  puts "case error: no leaf net below the link clock gate"
  exit 1
}

# small buffer between the leaf driver and its net
set leaf [$block findNet [lindex [lsort -dictionary $leaves] 0]]
set driver [$leaf getFirstOutput]
lassign [[$driver getInst] getLocation] x y
set net [odb::dbNet_create $block weak_leaf_clock]
$net setSigType CLOCK
$driver disconnect
$driver connect $net
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] weak_leaf]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $leaf
puts "weak buffer ahead of [$leaf getName]"
