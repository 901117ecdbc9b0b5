source flow/settings.tcl

# Placement and repair results follow the thread count, which make passes down as THREADS. Runs 12 and 13,
# started with THREADS=6, ran at the default of 8 because the flow read another variable.
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count
suppress_message STA 1212
suppress_message ODB 0220

# whether the session has read or estimated parasitics, which read_constraints needs after the tree
set ::flow_parasitics 0
foreach command {read_spef estimate_parasitics} {
  if {[info commands ::flow_parasitics_$command] ne ""} continue
  rename ::$command ::flow_parasitics_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set ::flow_parasitics 1
    uplevel 1 [list ::flow_parasitics_COMMAND {*}$args]
  }]
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_views {{corner SS}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [layout_libs $corner] [macro_libs]] {
    read_liberty $lib
  }
}

proc open_stage {stage {corner SS}} {
  read_views $corner
  read_db $::build/$stage.odb
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

proc set_parasitics {} {
  source $::platform/setRC.tcl
  # the kit gives the mesh layers no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
}

# An object query in the constraints that finds nothing is an error here, not a warning.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_unchecked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        fail "QUERY $args in [info script] matches nothing"
      }
      return $found
    }]
  }
  # Port budgets name the register clock pin nearest the mean arrival when the file is read, so a session
  # after the tree reads its parasitics first: without wires, run 10's shift constraints took a pin 21 ps
  # earlier at the fast corner than sign-off's, and the ECO missed -13.9 ps of port hold.
  if {[info exists ::clock_tree_built] && $::clock_tree_built && !$::flow_parasitics} {
    fail "$file read after the tree but before the session's parasitics"
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_unchecked_$query ::$query
  }
  if {$status} {
    fail "$file: $message"
  }
}

proc check_constraints {} {
  with_output_to_variable findings {
    check_setup -verbose
  }
  if {[string trim $findings] ne ""} {
    puts $findings
    fail "check_setup is not clean"
  }
}

proc macros {{pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_macro_index $found]
}

# the last number in an instance name, as a generate loop or a numbered instance leaves it
proc macro_index {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] - index]} {
    fail "no index in the name of [$inst getName]"
  }
  return $index
}

proc compare_macro_index {a b} {
  return [expr {[macro_index $a] - [macro_index $b]}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The kit's hold buffers (HB*xp67) are its delay cells, but their names fall under the dont_use pattern
# for the small drive strengths, so they are freed for hold repair alone.
proc repair_hold {hold_margin setup_margin} {
  set hold_cells [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  if {![llength $hold_cells]} {
    fail "no hold buffer cells in the libraries"
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $hold_cells
}

# Setup seen from a fast-corner session
# Hold is repaired with the fast corner alone, because with several corners in one session a divided clock
# takes the slow corner's latency up to its gate at the fast one too. The hold repair keeps setup slack only
# at the corners that it has loaded, so the data paths' late delays are scaled here by the slow-to-fast ratio
# of the kit's cells, and the repair then declines a hold buffer that would break setup at the slow corner.
# Clock paths and early delays are left as they are, so the hold checks themselves do not change.
# Shift-mode hold repair sees functional setup at the link period
# repair_hold buffers the first net of a failing path whose setup allows it, and the shift constraints time
# functional register paths at the 10 ns scan period, so in shift mode that is the launching register's
# output net, ahead of its functional fanout: run 12's shift session put a 125 ps hold buffer (slow corner)
# between u_rx_queue.issue_slot[1] and its fanout, and setup at the slow corner missed by 43.4 ps. The shift
# sessions therefore time every register-to-register path at the link period too, so that the setup guard
# keeps their hold buffers off functional paths; scan links are short and keep their room.
proc time_register_paths_at_link_period {} {
  set_max_delay $::link_period -from [all_registers -clock_pins] -to [all_registers -data_pins]
}

# Shift-mode hold repair off functional register paths
# In shift mode a functional path between registers is timed on the same tree as in functional mode, where
# hold is repaired, and the scan enable keeps its value out of the register. Run 13's ECO shift session,
# which reads the functional session's new nets without wires, saw such paths as hold misses and put 35 of
# its 95 delay cells on them. The shift sessions therefore leave paths from registers to any data pin but the
# scan input and scan enable to the functional session. Paths from the held input ports stay, because
# shift mode times them against a reference register that may lie in another domain, 9 to 30 ps harder
# for hold than functional mode (run 13's final database at the fast corner).
proc keep_hold_repair_off_register_paths {} {
  set functional {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend functional $pin
    }
  }
  if {![llength $functional]} {
    fail "no functional register data pins found"
  }
  set_false_path -hold -from [all_registers -clock_pins] -to $functional
  return [llength $functional]
}

proc derate_setup_to_slow {} {
  set_timing_derate -late -data -cell_delay $::slow_fast_ratio
  set_timing_derate -late -data -net_delay $::slow_fast_ratio
}

# instances that an ECO session added or resized, one name a line
proc write_changed {before_cells file} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  set handle [open $file w]
  puts $handle [join $changed \n]
  close $handle
  return [llength $changed]
}

# Hold repair that gives back any hold buffer on a path that then misses setup
# The repair's own setup check compares the buffer's delay at the session's corner with the path's slack,
# and lets any path fall as far as the worst one. After each round, the new hold buffers on the worst path of
# every endpoint that misses setup (as derated to the slow corner) are removed, the nets that they drove from
# are kept from further hold buffers, and the repair runs again, so that those endpoints' hold is mended
# nearer their loads.
proc repair_hold_keep_setup {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  set guarded {}
  for {set round 1} {$round <= 4} {incr round} {
    repair_hold $hold_margin $setup_margin
    set culprits {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $existing $name]} continue
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
          dict set culprits $name $inst
        }
      }
    }
    puts "hold round $round: [dict size $culprits] new hold buffers on paths that miss setup"
    if {![dict size $culprits]} break
    set drivers {}
    dict for {name inst} $culprits {
      set net [[$inst findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
      } else {
        foreach bterm [$net getBTerms] {
          lappend drivers [list port [$bterm getName]]
        }
      }
    }
    remove_buffers {*}[dict keys $culprits]
    foreach driver $drivers {
      lassign $driver inst_name pin_name
      if {$inst_name eq "port"} {
        set net [get_nets -quiet [[[$block findBTerm $pin_name] getNet] getName]]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $inst_name/$pin_name]]
      }
      if {[llength $net]} {
        set_dont_touch $net
        lappend guarded $net
      }
    }
  }
  if {[llength $guarded]} {
    unset_dont_touch $guarded
  }
}

# The old wires of an ECO session's added and resized cells are removed before its database is saved, so
# that the next session's extraction sees those nets unrouted, a little fast, rather than with wires that no
# longer reach their pins. Every net without a wire is routed again by the ECO's reroute.
proc drop_touched_wires {before_cells} {
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
      }
    }
  }
  return $dropped
}

# legal placement for an ECO
# Cells that the repair left as they were are locked, so that the placer moves only what it added or
# resized, and the reroute stays small.
proc lock_and_legalize {before_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
    if {[dict get $before_cells $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# SLVT cells are freed for setup repair alone, so that they land only on paths that need them. Those whose
# drive strength is barred in the other flavours stay barred.
proc repair_setup {setup_margin args} {
  set fast_cells {}
  foreach cell [get_lib_cells -quiet */$::repair_vt_cells] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::dont_use {
      if {$pattern ne $::repair_vt_cells && [string match $pattern $name]} {
        set barred 1
        break
      }
    }
    if {!$barred} {
      lappend fast_cells $cell
    }
  }
  if {![llength $fast_cells]} {
    fail "no SLVT cells in the libraries"
  }
  unset_dont_use $fast_cells
  repair_timing -setup -setup_margin $setup_margin {*}$args
  set_dont_use $fast_cells
}

# Case analysis holds the test ports in the functional constraints, which hides their nets from repair,
# so the holds are lifted while repair_design buffers them and set again afterwards. The root clock
# cells, which must not be touched, see these ports only through buffers of their own. The scan inputs
# are among them: held, their port buffers' long wires to the first register of each chain kept slews
# up to the limit at placement (316 and 322 ps), which routing took to 347 ps at the slow corner.
# Repair keeps a slew margin for the same growth from estimated to extracted wires.
proc repair_design_all {} {
  set held [get_ports {scan_en scan_mode scan_clk scan_in*}]
  foreach port $held {
    unset_case_analysis $port
  }
  repair_design -slew_margin $::repair_slew_margin
  foreach port $held {
    set_case_analysis 0 $port
  }
}

# Mirroring of cells about their vertical axis where that shortens their nets
# optimize_mirroring takes its candidates in the order of a hash table keyed by net address, which changes
# from one session to the next, and where two cells on one net gain the same by mirroring, the first one taken
# wins. Runs 12 and 13 placed every cell alike and then mirrored different cells of two such pairs
# (u_rx_queue.next_slot[3][6] or _77300_). Here the nets are taken longest first and by id among equal
# lengths, and a cell is mirrored only for a gain.
proc mirror_cells {} {
  set block [ord::get_db_block]
  set lengths {}
  set ordered {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 100} continue
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    dict set lengths $net $length
    lappend ordered [list $length [$net getId] $net $iterms]
  }
  set ordered [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ordered]]

  # cells with a pin on the edge of a net's box
  set candidates {}
  foreach entry $ordered {
    lassign $entry - - net iterms
    set box [$net getTermBBox]
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[dict exists $candidates $inst] || ![$inst isCore] || [$inst isFixed]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
        dict set candidates $inst 1
      }
    }
  }

  set mirror {R0 MY MY R0 MX R180 R180 MX}
  set before_total 0
  dict for {net length} $lengths {
    incr before_total $length
  }
  set mirrored 0
  foreach inst [dict keys $candidates] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $lengths $net] && $net ni $nets} {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      incr before [dict get $lengths $net]
    }
    set orient [$inst getOrient]
    if {![dict exists $mirror $orient]} {
      fail "[$inst getName] stands in orientation $orient"
    }
    $inst setLocationOrient [dict get $mirror $orient]
    set after 0
    set changed {}
    foreach net $nets {
      set box [$net getTermBBox]
      set length [expr {[$box dx] + [$box dy]}]
      incr after $length
      lappend changed $net $length
    }
    if {$after < $before} {
      foreach {net length} $changed {
        dict set lengths $net $length
      }
      incr mirrored
    } else {
      $inst setLocationOrient $orient
    }
  }
  set after_total 0
  dict for {net length} $lengths {
    incr after_total $length
  }
  puts [format "mirrored %d cells, half-perimeter of nets up to 100 pins %.1f um before, %.1f um after" $mirrored \
    [microns $before_total] [microns $after_total]]
}

# threshold swaps listed in a file, one "instance old-master new-master" a line, made on the database
# A change of cell, such as a hold buffer made a plain buffer, moves pin shapes and needs new wires, so only
# a change of flavour is made.
proc apply_swaps {file} {
  set block [ord::get_db_block]
  if {![file readable $file]} {
    fail "no threshold swap list $file"
  }
  set handle [open $file]
  set swaps [split [string trim [read $handle]] \n]
  close $handle
  set made 0
  foreach swap $swaps {
    if {$swap eq ""} continue
    lassign $swap name old new
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $new {}]} {
      puts "threshold swap left out, not a change of flavour: $swap"
      continue
    }
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $new]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
      fail "threshold swap '$swap' does not apply to the rerouted database"
    }
    $inst swapMaster $master
    incr made
  }
  puts "threshold swaps made from [file tail $file]: $made"
}
