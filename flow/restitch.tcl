source flow/scan_domains.tcl

# Chains keep their registers, ports and ends, and are reordered so that registers on one clock leaf follow
# each other. Stitched by place alone, about half of the links joined two leaves, and shift-mode hold repair
# then put 6,305 buffers on the scan inputs.
set block [ord::get_db_block]

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_buffer {inst} {
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

# the chain from its scan output back to its scan input, with the pin that carries it to the output
proc trace_chain {index} {
  set port [$::block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$index\] is not connected"
  }
  set sink $port
  set end_sink ""
  set chain {}
  set net [$port getNet]
  while {1} {
    set driver [net_driver $net]
    # A net that also feeds logic ends the part of the path that belongs to the chain alone, so the chain's
    # new last register takes over the pin after it. Run 14 reconnected the input of a repair buffer that
    # fed both the end of a chain and the logic of u_regs.read_pending, and the configuration read path
    # lost it.
    if {$end_sink eq "" && [llength [$net getITerms]] - ($driver ne "NULL") + [llength [$net getBTerms]] > 1} {
      set end_sink $sink
    }
    if {$driver eq "NULL"} {
      if {![llength [$net getBTerms]]} {
        fail "chain $index has an undriven net [$net getName]"
      }
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      if {$end_sink eq ""} {
        set end_sink $sink
      }
      set chain [linsert $chain 0 $driver]
      set sink [$driver findITerm SI]
      set net [$sink getNet]
    } elseif {[scan_buffer $driver]} {
      set sink [$driver findITerm A]
      set net [$sink getNet]
    } else {
      fail "chain $index passes [$driver getName], which is no buffer"
    }
    if {$net eq "NULL"} {
      fail "chain $index is open at [$driver getName]"
    }
  }
  return [list $chain [[[lindex $chain 0] findITerm SI] getNet] $end_sink]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# buffers that carried a link and now drive nothing
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > ($driver ne "NULL")} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    if {![scan_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# every input pin's driver, so that only the scan inputs and the chains' last links may change
proc input_drivers {} {
  set drivers {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    }
  }
  return $drivers
}
set drivers_before [input_drivers]
set chain_ends {}

set links_before 0
set links_after 0
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [trace_chain $index] chain start_net end_sink

  # leaves in the order in which the old chain passes them, registers in their old order within a leaf
  set position 0
  set leaves {}
  foreach inst $chain {
    dict lappend leaves [leaf_of $inst] [list $position $inst]
    incr position
  }
  set order {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend order [list [expr {double($sum) / [llength $members]}] $leaf]
  }
  set reordered {}
  foreach entry [lsort -real -index 0 $order] {
    foreach member [dict get $leaves [lindex $entry 1]] {
      lappend reordered [lindex $member 1]
    }
  }

  # A chain never ends on the first stage of a synchronizer, so such a register moves to the chain's start.
  set turns 0
  while {[synchronizer_first_stage [lindex $reordered end]] && [incr turns] < [llength $reordered]} {
    set reordered [linsert [lrange $reordered 0 end-1] 0 [lindex $reordered end]]
  }

  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr links_before [expr {[leaf_of [lindex $chain $i]] ne [leaf_of [lindex $chain $i-1]]}]
    incr links_after [expr {[leaf_of [lindex $reordered $i]] ne [leaf_of [lindex $reordered $i-1]]}]
  }

  # reconnect
  set old_nets {}
  foreach inst $reordered {
    set iterm [$inst findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set net $start_net
  foreach inst $reordered {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }
  lappend old_nets [[$end_sink getNet] getName]
  if {![catch {$end_sink getInst} end_inst]} {
    dict set chain_ends "[$end_inst getName]/[[$end_sink getMTerm] getName]" 1
  }
  $end_sink disconnect
  $end_sink connect $net
  foreach name [lsort -unique $old_nets] {
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      remove_unloaded $old
    }
  }
}
puts "scan links between two clock leaves: $links_before before reordering, $links_after after"

# functional connections unchanged
set changed {}
dict for {pin driver} [input_drivers] {
  if {[string match */SI $pin] || [dict exists $chain_ends $pin]} continue
  if {![dict exists $drivers_before $pin] || [dict get $drivers_before $pin] ne $driver} {
    lappend changed $pin
  }
}
if {[llength $changed]} {
  fail "restitching changed the drivers of [llength $changed] functional pins, for example [lrange $changed 0 4]"
}

# a chain's last link is a pin whose path to the scan output feeds nothing else
foreach pin [dict keys $chain_ends] {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  while {1} {
    set inst [$iterm getInst]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      fail "the last link at $pin leads to [$inst getName], which drives nothing"
    }
    set net [$output getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1} {
      fail "the last link at $pin passes [$inst getName], whose output also feeds [expr {$loads - 1}] other pins"
    }
    if {[llength [$net getBTerms]]} break
    set iterm [lindex [lsearch -all -inline -not [$net getITerms] $output] 0]
    if {![scan_buffer [$iterm getInst]]} {
      fail "the last link at $pin reaches [[$iterm getInst] getName], which is no buffer"
    }
  }
}
