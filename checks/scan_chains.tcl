# Writes the scan-inserted netlist of a database and the length and inversion of each chain, read from
# scan_out back to scan_in. The simulation judges the chains, so a chain that stops short is only reported here.

set database [expr {[info exists env(SCAN_DB)] ? $env(SCAN_DB) : "build/flow/place.odb"}]
set work [expr {[info exists env(SCAN_WORK)] ? $env(SCAN_WORK) : "build/checks/scan"}]
set chain_count 16

if {![file readable $database]} {
  puts "SCAN FAIL: no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# a damage case for the check's own test
if {[info exists env(SCAN_DAMAGE)] && $env(SCAN_DAMAGE) ne ""} {
  source $env(SCAN_DAMAGE)
}

file mkdir $work
write_verilog $work/netlist.v

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set registers 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr registers
  }
}

set channel [open $work/chains.txt w]
puts $channel "registers $registers"
for {set index 0} {$index < $chain_count} {incr index} {
  set length 0
  set inversions 0
  set start "none"
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]

  # walk back through scan flops, buffers and inverters
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set start [join [lmap bterm [$net getBTerms] {$bterm getName}] ,]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set start "[$inst getName]/[$driver getMTerm]"
      break
    }
    if {$length > $registers} {
      set start "loop"
      break
    }
  }
  if {$start eq ""} {
    set start "none"
  }

  puts $channel "chain $index $length [expr {$inversions % 2}] [expr {$start eq "scan_in\[$index\]"}]"
  puts [format "chain %2d: %5d registers, %s, from %s" $index $length \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}] $start]
}
close $channel
