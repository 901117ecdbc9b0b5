source flow/corners.tcl
# Each corner gets a session of its own, because with both loaded the divided clocks take the slow
# latency up to their gates at the fast corner too, which shows hold misses that are not there.
set corners {slow SS}
open_corners place
read_constraints constraints/func.sdc
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers, so their
# pins are joined to the register tree's leaves once it is built.
set macro_clock_pins {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}

# clock tree
# The root cells stay where the floorplan put them, but the builder must be able to buffer their input net.
unset_dont_touch [get_cells $root_clock_cells]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -apply_ndr none

# root gates balanced by hand
# The builder's latency balancing puts long delay chains on the root branches of the fabric and configuration gates
# and overshoots by about 300 ps, so the chains are removed and each gate is delayed to the measured
# mean arrival of the slowest clock instead.
set block [ord::get_db_block]
set root_gates {link u_clocks.u_gate_link fabric u_clocks.u_gate_fabric config u_clocks.u_gate_config}
set chains {}
dict for {domain gate} $root_gates {
  set iterm [[$block findInst $gate] findITerm CLK]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[string match delaybuf_* [$inst getName]]} {
      lappend chains [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
}
# an empty or unmatched list would strip every buffer in the design
if {[llength $chains]} {
  remove_buffers {*}$chains
}
puts "removed [llength $chains] delay buffers ahead of the root gates"

# registers' leaf nets below a net, through the tree's buffers only
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# macro clock pins onto the nearest leaf
set block [ord::get_db_block]
foreach {iterm name} $macro_clock_pins {
  set net [$block findNet $name]
  lassign [$iterm getAvgXY] found x y
  set best $net
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# constraints against the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc root_delays {} {
  set delays {}
  foreach clock {clk_link clk_fab clk_cfg} {
    dict set delays $clock [mean_clock_arrival $clock slow]
  }
  return $delays
}

# buffers chained ahead of a root gate, made in the database because insert_buffer fails on these pins
proc delay_gate {domain gate count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set inst [$block findInst $gate]
  set pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name u_clocks.delay_${domain}_[incr ::delay_index]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set source [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

set delays [root_delays]
puts "root delays before balancing $delays"
set target [tcl::mathfunc::max {*}[dict values $delays]]
set delay_index 0
foreach {clock domain} {clk_link link clk_fab fabric clk_cfg config} {
  set gate [dict get $root_gates $domain]
  set gap [expr {$target - [dict get $delays $clock]}]
  if {$gap < 15} continue
  delay_gate $domain $gate 1
  set stage [expr {max(5.0, [mean_clock_arrival $clock slow] - [dict get $delays $clock])}]
  set more [expr {round($gap / $stage) - 1}]
  if {$more > 0} {
    delay_gate $domain $gate $more
  }
}
set_dont_touch [get_cells $root_clock_cells]
puts "root delays after balancing [root_delays]"
report_tree clock_built

# setup repair at the slow corner
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tree clock
report_corners clock
check_constraints
save_stage clock
