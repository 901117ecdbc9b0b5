# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# clock slew
# The specification's clock slew bar of 60 ps is judged at the typical corner. Slow-corner slews run 5 to 26%
# above the typical ones, so 63 ps at every corner keeps the typical corner within the bar.
set_max_transition -clock_path 63 [all_clocks]

# shift mode
# The root mux selects scan_clk, and the scan enable opens every clock gate and selects the scan input of every register.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The link clock input is held low by the tester while it shifts.
set_case_analysis 0 [get_ports clk_link]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The memories have only a typical view, so their delays and checks take 10% each way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

source /opt/signoff/sdc.tcl

# scan data
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports
# The tester holds them while it shifts. A held input's latest arrival leaves it the setup room that its
# functional budget leaves it at its own clock's period and uncertainty, less 40 ps for the shorter common
# clock path to a reference register of another domain, so that shift-mode hold repair puts its delay cells
# only where functional setup allows them. With the scan data's 2 ns, it put a 124 ps delay cell on
# mac_tx_tready and functional setup missed by 35 ps (run 13).
set held_outputs [get_ports -filter "direction == output" {mac_* os_* fab_* cfg_*}]
set scan_room [expr {10000 - 200 - 40}]
foreach {pattern period uncertainty budget} {{mac_* os_* div_sync} 941.176 30 376 fab_* 1882.353 50 941
                                             cfg_* 3764.706 80 2070} {
  set held_inputs [get_ports -filter "direction == input" $pattern]
  set_input_delay {*}$scan_outside -max [expr {$scan_room - ($period - $uncertainty - $budget)}] $held_inputs
  set_input_delay {*}$scan_outside -min 0 $held_inputs
}
set_output_delay {*}$scan_outside -max 2000 $held_outputs
set_output_delay {*}$scan_outside -min 0 $held_outputs

# resets
set_input_delay {*}$scan_outside 0 [get_ports {rst_link_n rst_fab_n rst_cfg_n}]
# Each reset is asynchronous and enters its own two-flop synchronizer, so only its route is bounded, to one link period.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}]
# A synchronizer's first stage has no hold requirement on an asynchronous input.
set_false_path -hold -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}]
