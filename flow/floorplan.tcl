source flow/lib.tcl

read_views
read_verilog $build/synth.v
link_design $design
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# buffers ahead of the root clock cells
# The repair tools stop on a net that has an untouchable load, so the scan controls get their port
# buffers now, and every side input of the root clock cells (test clock, mode select, gate enables) gets
# a buffer of its own, which the floorplan places beside them.
foreach port {scan_en scan_mode scan_clk} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name ${port}_buffer
}
set root_cells [get_cells $root_clock_cells]
set root_input_buffers {}
foreach pin [get_pins -of_objects $root_cells -filter "direction == input"] {
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] eq "clk_link"} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] && [lsearch -exact $root_clock_cells [get_full_name [get_cells -of_objects $driver]]] >= 0} continue
  set name [string map {/ _ . _} [get_full_name $pin]]_buffer
  set buffer [insert_buffer -net $net -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name]
  lappend root_input_buffers [get_full_name $buffer]
}

# outline frozen at RTL freeze, from the 53% starting utilization of the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width $die_width
set height $die_height
set core_width [expr {$width - 2.0 * $core_margin}]
set core_height [expr {$height - 2.0 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Each row of macros is a sequence of facing pairs: the west macro of a pair is mirrored (MY) so that its
# pins, which the kit puts on the west edge, face the east one across a shared channel. Pairs stand back to back.
proc place_macro_row {insts x y} {
  foreach {west east} $insts {
    set west_width [microns [[$west getMaster] getWidth]]
    set east_width [microns [[$east getMaster] getWidth]]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $west_width + $::macro_channel}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $east_width}]
  }
  return $x
}

# Origins on a multiple of 0.048 um keep the macros' M4 pins on the M4 tracks.
proc on_pin_grid {value {rounding up}} {
  set steps [expr {$value / 0.048}]
  set steps [expr {$rounding eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * 0.048}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [on_pin_grid [microns [$core yMin]]]

# replay buffer: south-west corner under the MAC transmit pins, beat bits rising to the east
set replay [macros *replay*]
if {[llength $replay] != 4} {
  fail "expected 4 replay macros, found [llength $replay]"
}
set replay_right [place_macro_row $replay [on_pin_grid $core_left] $core_bottom]

# receive queue: two rows at the south-east corner, ordered along x by frame bit (macro k holds bits 64k+63:64k)
set queue [macros *rx_memory*]
if {[llength $queue] != 16} {
  fail "expected 16 receive queue macros, found [llength $queue]"
}
set queue_width [microns [[[lindex $queue 0] getMaster] getWidth]]
set queue_height [microns [[[lindex $queue 0] getMaster] getHeight]]
set queue_array_width [expr {8 * $queue_width + 4 * $macro_channel}]
set queue_left [on_pin_grid [expr {$core_right - $queue_array_width}] down]
set south {}
set north {}
foreach {lower upper} $queue {
  lappend south $lower
  lappend north $upper
}
place_macro_row $south $queue_left $core_bottom
place_macro_row $north $queue_left [on_pin_grid [expr {$core_bottom + $queue_height}]]
puts [format "logic column %.1f um wide between the replay and queue arrays" [expr {$queue_left - $replay_right}]]

foreach inst [macros] {
  $inst setPlacementStatus FIRM
}

# pins
# every other track of each pin layer between two coordinates along the edge
proc pin_slots {from to axis layers} {
  set slots {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [microns [lindex $tracks 0]]
    set pitch [expr {([microns [lindex $tracks 1]] - $origin) * $::pin_track_step}]
    set first [expr {int(ceil(($from - $origin) / $pitch))}]
    for {set x [expr {$origin + $first * $pitch}]} {$x <= $to} {set x [expr {$x + $pitch}]} {
      lappend slots [list [format %.3f $x] $layer_name]
    }
  }
  return [lsort -real -index 0 $slots]
}

# signals of a bus group in port-table order, each bus from bit 0
set signal_order {
  tdata tuser tlast tvalid tready data vc valid ready pending
  awaddr awvalid awready wdata wstrb wvalid wready bresp bvalid bready
  araddr arvalid arready rdata rresp rvalid rready
}

proc ports_of {prefix} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match ${prefix}* $name]} {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $name - base bit
      set rank [lsearch -exact $::signal_order [string range $base [string length $prefix] end]]
      if {$rank < 0} {
        set rank [llength $::signal_order]
      }
      lappend found [list $rank $base [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  set sorted [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $found]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

proc spread_pins {names slots edge} {
  set count [llength $names]
  set room [llength $slots]
  if {$count > $room} {
    fail "$count pins do not fit in $room slots on the $edge edge"
  }
  set die [[ord::get_db_block] getDieArea]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * double($room) / $count)}]] position layer_name
    set width [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    if {$edge eq "north"} {
      set location [list $position [expr {[microns [$die yMax]] - $::pin_depth / 2.0}]]
      set size [list $width $::pin_depth]
    } else {
      set location [list [expr {$::pin_depth / 2.0}] $position]
      set size [list $::pin_depth $width]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -pin_size $size -placed_status
  }
}

set centre [expr {$width / 2.0}]
set west_names {}
foreach prefix $north_west_groups {
  lappend west_names {*}[ports_of $prefix]
}
set east_names {}
foreach prefix $north_east_groups {
  lappend east_names {*}[ports_of $prefix]
}
spread_pins $west_names [pin_slots $pin_edge_margin [expr {$centre - 1.5}] x $north_pin_layers] north
spread_pins $north_centre_pins [pin_slots [expr {$centre - 0.2}] [expr {$centre + 0.2}] x $north_pin_layers] north
spread_pins $east_names [pin_slots [expr {$centre + 1.5}] [expr {$width - $pin_edge_margin}] x $north_pin_layers] north

# west edge, from north to south
set side_names {}
foreach prefix $west_groups {
  lappend side_names {*}[ports_of $prefix]
}
spread_pins $side_names [lreverse [pin_slots $pin_edge_margin [expr {$height - $pin_edge_margin}] y $west_pin_layers]] west

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  fail "pins left unplaced: [lrange $unplaced 0 9]"
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# root clock cells
# The test mux and the three root gates stand side by side in the top row under the clk_link pin, so the
# three clocks share one short root net and the gates need no buffers between them. Their input buffers
# follow them in the same row.
proc free_site {row x width} {
  set box [$row getBBox]
  set y [$box yMin]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set other [$inst getBBox]
    if {[$other yMin] != $y} continue
    if {[$other xMin] < $x + $width && [$other xMax] > $x} {
      return [free_site $row [$other xMax] $width]
    }
  }
  return $x
}

set top_row {}
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set row_left [[$top_row getBBox] xMin]
set site [dbu $site_width]
set x [expr {$row_left + int(ceil(([dbu [expr {$centre - 1.5}]] - $row_left) / double($site))) * $site}]
foreach name [concat $root_clock_cells $root_input_buffers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no root clock cell $name"
  }
  set cell_width [[$inst getMaster] getWidth]
  set x [free_site $top_row $x $cell_width]
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x [[$top_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $cell_width}]
}

source flow/check_macros.tcl
save_stage floorplan
