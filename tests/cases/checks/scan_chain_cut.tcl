# The scan input of the 100th register of chain 3 is left open.
set net [[[ord::get_db_block] findBTerm "scan_in\[3\]"] getNet]
set cut NULL
for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
  set cut NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set cut $iterm
    }
  }
  if {$cut eq "NULL"} {
    break
  }
  set net [[[$cut getInst] findITerm QN] getNet]
}
if {$cut eq "NULL"} {
  puts "case error: no register of chain 3 found"
  exit 1
}
$cut disconnect
puts "chain 3 cut at [[$cut getInst] getName]"
