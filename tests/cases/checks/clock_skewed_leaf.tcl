# Ten clock buffers are chained ahead of one leaf net of clk_link, so that its registers clock late.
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
    if {[regexp {^(BUF|HB)} $master]} {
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

# buffer chain between the leaf driver and its net
set leaf [$block findNet [lindex [lsort -dictionary $leaves] 0]]
set driver [$leaf getFirstOutput]
lassign [[$driver getInst] getLocation] x y
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set net [odb::dbNet_create $block skewed_leaf_clock_0]
$net setSigType CLOCK
$driver disconnect
$driver connect $net
for {set stage 1} {$stage <= 10} {incr stage} {
  set buffer [odb::dbInst_create $block $master skewed_leaf_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$stage < 10} {
    set net [odb::dbNet_create $block skewed_leaf_clock_$stage]
    $net setSigType CLOCK
  } else {
    set net $leaf
  }
  [$buffer findITerm Y] connect $net
}
puts "ten buffers ahead of [$leaf getName]"
