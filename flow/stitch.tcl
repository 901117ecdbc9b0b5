source flow/scan_domains.tcl
set block [ord::get_db_block]

# registers by domain
set members [dict create link {} fabric {} config {}]
foreach inst [scan_registers] {
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    fail "[$inst getName] has no clock domain"
  }
  dict lappend members $domain $inst
}

# chains for each domain in proportion to its registers, at least one each
set total [llength [scan_registers]]
set shares {}
dict for {domain insts} $members {
  dict set shares $domain [expr {max(1, round(double($scan_chains) * [llength $insts] / $total))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$scan_chains - [tcl::mathop::+ {*}[dict values $shares]]}]

# Each chain takes one horizontal band of its domain's registers and runs east along the band's upper half
# and back west along its lower half, so that both of its ends lie near the scan pins on the west edge.
set chains {}
dict for {domain insts} $members {
  set count [dict get $shares $domain]
  set by_height [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $insts]
  set size [expr {double([llength $by_height]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set band [lrange $by_height [expr {round($i * $size)}] [expr {round(($i + 1) * $size) - 1}]]
    set half [expr {[llength $band] / 2}]
    set upper [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [lrange $band 0 [expr {$half - 1}]]]
    set lower [lsort -decreasing -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [lrange $band $half end]]
    set chain [concat $upper $lower]

    # A chain never ends on the first stage of a synchronizer, so such a register moves to the chain's start.
    set turns 0
    while {[synchronizer_first_stage [lindex $chain end]] && [incr turns] < [llength $chain]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    lappend chains $chain
  }
}

# number the chains from north to south, as the scan pins run
proc mean_height {chain} {
  set sum 0
  foreach inst $chain {
    incr sum [lindex [$inst getLocation] 1]
  }
  return [expr {double($sum) / [llength $chain]}]
}
set chains [lsort -decreasing -command {apply {{a b} {
  expr {[mean_height $a] < [mean_height $b] ? -1 : [mean_height $a] > [mean_height $b] ? 1 : 0}
}}} $chains]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Drops the cells that drove a scan output while it was tied low, once nothing reads them.
proc remove_unread {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
    if {$loads > 0} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set input [lindex [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }] 0]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr {$input eq "" ? "NULL" : $input}]
  }
}

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no scan ports for chain $index"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_unread $tied
  puts [format "scan chain %2d: %5d registers, %s domain" $index [llength $chain] [clock_domain [lindex $chain 0]]]
  incr index
}
