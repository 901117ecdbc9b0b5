set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set design llr

# libraries
# Synthesis maps to LVT and RVT. SLVT is loaded from placement on: the clock tree is built of SLVT buffers
# (clock_buffer and clock_leaf_buffer below), and setup repair and the setup threshold swaps use SLVT cells.
set vt_tags {L R}
set repair_vt_tags {SL}
set corner_libs {SS TT FF}
set library_dir $build/lib
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag [concat $vt_tags $repair_vt_tags] {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

proc cell_libs {corner {tags {}}} {
  if {![llength $tags]} {
    set tags $::vt_tags
  }
  set files {}
  foreach tag $tags {
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files $::library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    }
  }
  return $files
}

# every flavour, for the physical stages
proc layout_libs {corner} {
  return [cell_libs $corner [concat $::vt_tags $::repair_vt_tags]]
}

proc macro_libs {} {
  set files {}
  foreach master $::macro_masters {
    lappend files $::platform/lib/NLDM/$master.lib
  }
  return $files
}

# cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}
set repair_vt_cells {*_ASAP7_75t_SL}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_gate_min_registers 8
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set root_clock_cells {u_clocks.u_mux u_clocks.u_mux.select_inverter u_clocks.u_gate_link u_clocks.u_gate_fabric u_clocks.u_gate_config}

# floorplan
# The outline is fixed: 53% of the core at the synthesized area of the RTL freeze, aspect 2.4.
set die_width 296.190
set die_height 123.390
set utilization 0.53
set core_margin 2.16
set macro_halo 2.0
set macro_channel 10.0
set site_width 0.054
set row_height 0.270
set tap_distance 25

# pins
# pins on an edge sit on the layers that run across it
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_track_step 2
set pin_depth 0.6
set pin_edge_margin 4.0
set north_west_groups {mac_tx_ mac_rx_ os_tx_ os_rx_}
set north_centre_pins {clk_link div_sync}
set north_east_groups {fab_tx_ fab_rx_}
set west_groups {cfg_ rst_ scan_}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# placement
set place_density 0.62
# Slew margin of repair_design, in percent of the limit: run 10's worst slow-corner slew miss (347 ps on a
# scan input's wire, 8.4% over the 320 ps limit) had been within the limit on the placement estimate.
set repair_slew_margin 15
# Liberty's max_transition of the cells at the slow corner, in ps
set slew_limit 320
set eco_slew_buffer BUFx4_ASAP7_75t_L
set thread_count 8
# Slow-to-fast ratio of data path delay, from run 9's worst setup path (u_rx_queue.cursor[5][3]: 955 ps of
# data path at the slow corner, 468 ps at the fast one, both on extracted wires), taken up to 2.1.
set slow_fast_ratio 2.1
# link clock period in ps, as in the functional constraints
set link_period 941.176
# hold margin of the ECO at the fast corner: 5 ps kept for the chip and 3 ps for the new wires
set eco_hold_margin 8
# The hold repair checks a buffer's own fast-corner delay against the derated setup slack, while the buffer
# costs about twice that at the slow corner: with 60 ps kept, a hold buffer of up to about 50 ps at the fast
# corner leaves the path's slow-corner setup met.
set eco_hold_setup_margin 60
# A hold swap on the rerouted layout is kept only where its cell's pins keep this much setup slack at the
# slow corner, the aim of the setup swaps.
set eco_hold_vt_setup_margin 12
set scan_chains 16
