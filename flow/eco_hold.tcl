source flow/corners.tcl
# Hold is judged at the fast corner alone, once for each mode, after the setup session at the slow one.
set corners {fast FF}
set mode $::env(ECO_MODE)
set stages {func {eco_setup eco_hold_func} shift {eco_hold_func eco_hold_shift}}
lassign [dict get $stages $mode] input output
open_corners $input
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# The previous session's database is extracted in a session of its own, so that this session's database
# keeps every wire. Nets that the earlier sessions changed have no wires until the reroute.
if {![file exists $build/${input}_extracted.spef]} {
  fail "no parasitics of $input"
}
read_spef -corner fast $build/${input}_extracted.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
# whether a net lies on a combinational path from an input port, recording every such net it passes
proc from_held_input {net found_var} {
  upvar $found_var found
  global input_memo
  set name [$net getName]
  if {[info exists input_memo($name)]} {
    return $input_memo($name)
  }
  set input_memo($name) 0
  set result 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![[$inst getMaster] isSequential] && ![$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[from_held_input [$iterm getNet] found]} {
          set result 1
        }
      }
    }
  }
  set input_memo($name) $result
  if {$result} {
    dict set found $name [get_nets $name]
  }
  return $result
}

if {$mode eq "shift"} {
  time_register_paths_at_link_period
  puts "shift hold repair leaves register paths to [keep_hold_repair_off_register_paths] functional data pins to the functional session"

  # In shift mode the scan enable holds every clock gate open, and the timer then leaves out the gates' enable
  # checks, so the setup guard cannot see a hold buffer on a path from a held input to a gate enable (run 23:
  # a 109 ps delay cell on mac_tx_tready, ahead of a clk_link gate, took functional setup to -130 ps). Nets
  # on such paths are kept from hold buffers, which then go nearer the registers.
  set enable_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL"} {
      from_held_input $net enable_nets
    }
  }
  set enable_guard [dict values $enable_nets]
  if {[llength $enable_guard]} {
    set_dont_touch $enable_guard
  }
  puts "shift hold repair keeps [dict size $enable_nets] nets from held inputs to clock gate enables free of hold buffers"
}
report_corners ${output}_before

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# hold repair that keeps the slow corner's setup
# The reroute that follows routes only the nets that the ECO touches and keeps the clock wires, so the
# margin here covers the new wires of the hold buffers alone.
derate_setup_to_slow
report_corners ${output}_derated
global_route -start_incremental -allow_congestion
# The shift constraints give each held input 40 ps more setup room than its functional budget, and the
# shift session's setup margin takes it back.
repair_hold_keep_setup $eco_hold_margin [expr {$eco_hold_setup_margin + ($mode eq "shift" ? 40 : 0)}]
unset_timing_derate
if {[info exists enable_guard] && [llength $enable_guard]} {
  unset_dont_touch $enable_guard
}

lock_and_legalize $before_cells
puts "eco $mode hold cells added or resized [write_changed $before_cells $build/${output}_changes.txt]"
puts "eco $mode wires removed [drop_touched_wires $before_cells]"

report_corners $output
save_stage $output
