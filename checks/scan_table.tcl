source flow/settings.tcl

set database $env(SCAN_DB)
if {![file readable $database]} {
  puts "SCAN FAIL: no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock of a register, traced up its tree to one of the root clock gates
set root_gates {u_clocks.u_gate_link clk_link u_clocks.u_gate_fabric clk_fab u_clocks.u_gate_config clk_cfg}
proc clock_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[dict exists $::root_gates [$inst getName]]} {
      return [dict get $::root_gates [$inst getName]]
    }
  }
  return none
}

# each chain from scan_out back to scan_in, through scan flip-flops, buffers and inverters
puts [format "%-5s %-9s %6s  %-11s %-46s %s" chain domain length from "first register" "last register"]
set faults {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set registers {}
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set start none
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set start [join [lmap bterm [$net getBTerms] {$bterm getName}] ,]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend registers $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set domains [lsort -unique [lmap register $registers {clock_of $register}]]
  if {![llength $registers]} {
    lappend faults "chain $index has no register"
    puts [format "%-5d %-9s %6d  %s" $index - 0 $start]
    continue
  }
  if {[llength $domains] != 1 || $domains eq "none"} {
    lappend faults "chain $index is clocked by [join $domains {, }]"
  }
  if {$start ne "scan_in\[$index\]"} {
    lappend faults "chain $index starts at $start"
  }
  puts [format "%-5d %-9s %6d  %-11s %-46s %s" $index [join $domains +] [llength $registers] $start \
    [string map {\\ {}} [[lindex $registers end] getName]] [string map {\\ {}} [[lindex $registers 0] getName]]]
}
foreach fault $faults {
  puts "SCAN FAIL: $fault"
}
if {[llength $faults]} {
  exit 1
}
