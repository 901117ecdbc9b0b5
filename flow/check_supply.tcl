set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  puts "  [lrange $unconnected 0 9]"
  fail "[llength $unconnected] supply pins are not on their net"
}

set_parasitics
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/grid_$net.txt} result] || !$result} {
    fail "$net grid: $result"
  }
}
puts "supply: every supply pin is on its net and reaches the grid"
