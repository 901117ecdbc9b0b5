# Every clock gate below the link root gate takes its clock from the root gate through one buffer, so that it
# clocks well ahead of the divided-clock registers that launch the crossing paths to its enable.
set block [ord::get_db_block]
set root [$block findInst u_clocks.u_gate_link]
if {$root eq "NULL"} {
  puts "case error: no link clock gate"
  exit 1
}
set root_net [[$root findITerm GCLK] getNet]

# clock gate clock pins below the link gate, through the tree's buffers
set gate_pins {}
set pending [list $root_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gate_pins $iterm
    }
  }
}
if {![llength $gate_pins]} {
  puts "case error: no clock gate below the link clock gate"
  exit 1
}

# one buffer beside the root gate drives them all
lassign [$root getLocation] x y
set net [odb::dbNet_create $block early_gate_clock_net]
$net setSigType CLOCK
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] early_gate_clock]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $root_net
[$buffer findITerm Y] connect $net
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $net
}
puts "[llength $gate_pins] clock gates moved onto early_gate_clock"
