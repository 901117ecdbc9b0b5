# The buffer of one leaf net of clk_link is swapped for a hold buffer, so that its registers see a slow clock
# edge. A swap keeps the instance and pin names, so the extracted parasitics of the net still apply, which a
# new buffer ahead of the net would lose. The flow never places this cell, so it names the damage.
set weak_master HB2xp67_ASAP7_75t_SL
set block [ord::get_db_block]
set gate [$block findInst u_clocks.u_gate_link]
if {$gate eq "NULL"} {
  puts "case error: no link clock gate"
  exit 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $weak_master} {
    puts "case error: [$inst getName] is already a $weak_master"
    exit 1
  }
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

# hold buffer in place of the leaf buffer
set leaf [$block findNet [lindex [lsort -dictionary $leaves] 0]]
set driver [[$leaf getFirstOutput] getInst]
$driver swapMaster [[ord::get_db] findMaster $weak_master]
puts "[$driver getName] drives [$leaf getName] as a $weak_master"
