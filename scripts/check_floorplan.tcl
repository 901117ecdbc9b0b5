source flow/lib.tcl
source flow/scan_domains.tcl

set placed_max_utilization 0.70
set min_channel 8.0

read_views
read_db [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/place.odb"}]
if {[info exists ::env(FLOORPLAN_DAMAGE)]} {
  source $::env(FLOORPLAN_DAMAGE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "  FAULT $text"
}

proc report {check text} {
  puts [format "%-14s %s" $check $text]
}

# outline
set width [microns [$die dx]]
set height [microns [$die dy]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fault "die is [format %.3f $width] x [format %.3f $height] um, not the frozen $die_width x $die_height um"
}
report outline [format "die %.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]

# utilization and keep-outs
set cell_area 0.0
set macro_area 0.0
set halos {}
foreach inst [macros] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend halos $inst [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "[$inst getName] lies outside the core"
    incr intruders
    continue
  }
  foreach {macro halo} $halos {
    lassign $halo x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fault "[$inst getName] lies in the keep-out of [$macro getName]"
      incr intruders
    }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
if {$used > $placed_max_utilization || $used < $utilization - 0.01} {
  fault [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $used}] \
    [expr {100 * $utilization - 1}] [expr {100 * $placed_max_utilization}]]
}
report utilization [format "%.1f%% of the core, floorplan sized for %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
report keep-outs "$intruders cells inside a macro keep-out of $macro_halo um or outside the core"

# macros
set macro_faults 0
foreach inst [macros] {
  if {[$inst getOrient] ni {R0 MY}} {
    fault "[$inst getName] has orientation [$inst getOrient]"
    incr macro_faults
  }
}
# every mirrored macro faces an upright one across a channel of at least the minimum
foreach inst [macros] {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set partner ""
  set gap inf
  foreach other [macros] {
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin] || [$other_box xMin] < [$box xMax]} continue
    if {[microns [expr {[$other_box xMin] - [$box xMax]}]] < $gap} {
      set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
      set partner $other
    }
  }
  if {$partner eq "" || [$partner getOrient] ne "R0" || $gap < $min_channel} {
    fault "[$inst getName] faces no upright macro across a channel of $min_channel um"
    incr macro_faults
  }
}
# receive queue ordered along x by frame bit
set previous -1
foreach inst [macros *rx_memory*] {
  set x [[$inst getBBox] xMin]
  if {$x < $previous} {
    fault "[$inst getName] breaks the order of the queue along x"
    incr macro_faults
  }
  set previous $x
}
report macros "[llength [macros]] macros, $macro_faults orientation, pairing or order faults"

# pins
set pin_faults 0
set by_layer_edge {}
set positions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "$name has no pin"
    incr pin_faults
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        fault "$name is not on the pin side (north or west edge)"
        incr pin_faults
        continue
      }
      if {$layer ni [set ${edge}_pin_layers]} {
        fault "$name is on $layer at the $edge edge"
        incr pin_faults
      }
      dict lappend by_layer_edge "$layer $edge" $along
      dict set positions $name [list $edge $along]
    }
  }
}
dict for {key places} $by_layer_edge {
  lassign $key layer edge
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set places [lsort -integer $places]
  for {set i 1} {$i < [llength $places]} {incr i} {
    if {[lindex $places $i] - [lindex $places [expr {$i - 1}]] < $pin_track_step * $pitch} {
      fault "pins on $layer at the $edge edge closer than every other track near [format %.3f [microns [lindex $places $i]]] um"
      incr pin_faults
    }
  }
}
proc group_span {prefix} {
  set low inf
  set high -inf
  dict for {name place} $::positions {
    if {[string match ${prefix}* $name]} {
      set low [expr {min($low, [lindex $place 1])}]
      set high [expr {max($high, [lindex $place 1])}]
    }
  }
  return [list $low $high]
}
proc check_edge {prefix edge} {
  dict for {name place} $::positions {
    if {[string match ${prefix}* $name] && [lindex $place 0] ne $edge} {
      fault "$name belongs on the $edge edge"
      incr ::pin_faults
    }
  }
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set order [concat $north_west_groups [list CENTRE] $north_east_groups]
set last -inf
foreach prefix $order {
  if {$prefix eq "CENTRE"} {
    foreach name $north_centre_pins {
      check_edge $name north
      set x [lindex [dict get $positions $name] 1]
      if {abs($x - $centre) > [dbu 2.0]} {
        fault "$name is not at the centre of the north edge"
        incr pin_faults
      }
      set last [expr {max($last, $x)}]
    }
    continue
  }
  check_edge $prefix north
  lassign [group_span $prefix] low high
  if {$low < $last} {
    fault "$prefix pins are out of order along the north edge"
    incr pin_faults
  }
  set west_half [expr {$prefix in $north_west_groups}]
  if {($west_half && $high > $centre) || (!$west_half && $low < $centre)} {
    fault "$prefix pins are in the wrong half of the north edge"
    incr pin_faults
  }
  set last $high
}
foreach prefix $west_groups {
  check_edge $prefix west
}
# buses in ascending bit order, west to east and north to south
set buses {}
dict for {name place} $positions {
  if {[regexp {^(.+)\[(\d+)\]$} $name - base bit]} {
    dict lappend buses $base [list $bit {*}$place]
  }
}
dict for {base bits} $buses {
  set bits [lsort -integer -index 0 $bits]
  set edge [lindex $bits 0 1]
  set step [expr {$edge eq "north" ? 1 : -1}]
  for {set i 1} {$i < [llength $bits]} {incr i} {
    if {$step * ([lindex $bits $i 2] - [lindex $bits [expr {$i - 1}] 2]) <= 0} {
      fault "$base is not in ascending bit order"
      incr pin_faults
      break
    }
  }
}
report pins "[dict size $positions] pins, $pin_faults side, layer, spacing or order faults"

# scan chains
proc next_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}
# The scan enable's repair leaves up to about 40 buffers in series between the port and a clock gate.
proc reaches_port_back {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set chained {}
set chain_faults 0
set chain_count 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domains {}
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [next_registers $net]
    if {[llength $next] > 1} {
      fault "chain $index forks at [$net getName]"
      incr chain_faults
      break
    }
    if {![llength $next]} {
      if {![reaches_port $net "scan_out\[$index\]"]} {
        fault "chain $index does not end at scan_out\[$index\]"
        incr chain_faults
      }
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $chained [$inst getName]]} {
      fault "chain $index meets [$inst getName] a second time"
      incr chain_faults
      break
    }
    dict set chained [$inst getName] $index
    dict set domains [clock_domain $inst] 1
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[dict size $domains] != 1} {
    fault "chain $index spans the domains [dict keys $domains]"
    incr chain_faults
  }
  if {$last ne "" && [synchronizer_first_stage $last]} {
    fault "chain $index ends on the synchronizer stage [$last getName]"
    incr chain_faults
  }
  puts [format "  chain %2d: %5d registers, %s" $index $length [join [dict keys $domains]]]
}
if {$chain_count != $scan_chains} {
  fault "$chain_count scan chains, not $scan_chains"
  incr chain_faults
}
set loose [expr {[llength [scan_registers]] - [dict size $chained]}]
if {$loose} {
  fault "$loose scan registers are on no chain"
  incr chain_faults
}
set registers [llength [lmap inst [$block getInsts] {
  expr {[regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$registers != [llength [scan_registers]]} {
  fault "[expr {$registers - [llength [scan_registers]]}] registers are not scan registers"
  incr chain_faults
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![reaches_port_back $net scan_en]} {
    fault "[$inst getName] has its scan enable off scan_en"
    incr chain_faults
    break
  }
}
report scan "$chain_count chains over [dict size $chained] registers, $chain_faults faults"

# routing layers
set top_signal [lindex $signal_layers end]
if {$top_signal ne "M7" || [lindex $signal_layers 0] ni {M1 M2}} {
  fault "signal layers are [join $signal_layers -], not within M1 to M7"
}
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fault "$high_wires signal wire shapes above $top_signal"
}
report layers "signal routing on [join $signal_layers -], $high_wires wires above $top_signal"

if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
