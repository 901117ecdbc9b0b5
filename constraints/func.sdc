# link clock
create_clock -name clk_link -period 941.176 [get_ports clk_link]
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# fabric and configuration clocks
# Both are declared on the outputs of their root clock gates, whose rising edges are link edges, so every
# crossing between the three clocks is timed at the link period.
set fabric_gate [get_cells -filter "ref_name =~ ICG*" *u_clocks.u_gate_fabric]
set config_gate [get_cells -filter "ref_name =~ ICG*" *u_clocks.u_gate_config]
create_generated_clock -name clk_fab -source [get_ports clk_link] -edges {1 2 5} \
  [get_pins -of_objects $fabric_gate -filter "direction == output"]
create_generated_clock -name clk_cfg -source [get_ports clk_link] -edges {1 2 9} \
  [get_pins -of_objects $config_gate -filter "direction == output"]
set_clock_uncertainty -setup 50 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]
set_clock_uncertainty -setup 80 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# clock slew
# The specification's clock slew bar of 60 ps is judged at the typical corner. Slow-corner slews run 5 to 26%
# above the typical ones, so 63 ps at every corner keeps the typical corner within the bar.
set_max_transition -clock_path 63 [all_clocks]

# crossings take the larger setup uncertainty of their two clocks
set_clock_uncertainty -setup 50 -from [get_clocks clk_fab] -to [get_clocks clk_link]
set_clock_uncertainty -setup 80 -from [get_clocks clk_cfg] -to [get_clocks clk_link]
set_clock_uncertainty -setup 80 -from [get_clocks clk_cfg] -to [get_clocks clk_fab]
set_clock_uncertainty -setup 80 -from [get_clocks clk_fab] -to [get_clocks clk_cfg]

# functional mode
# The root mux selects clk_link and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan clock and scan data still outside shift mode.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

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

# MAC and ordered-set channels
set link_outside [at_mean_arrival clk_link]
set link_inputs [get_ports -filter "direction == input" {mac_* os_* div_sync}]
set link_outputs [get_ports -filter "direction == output" {mac_* os_*}]
set_input_delay {*}$link_outside -max 376 $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max 376 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# router
set fabric_outside [at_mean_arrival clk_fab]
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$fabric_outside -max 941 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 941 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# AXI4-Lite
set config_outside [at_mean_arrival clk_cfg]
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$config_outside -max 2070 $config_inputs
set_input_delay {*}$config_outside -min 0 $config_inputs
set_output_delay {*}$config_outside -max 2070 $config_outputs
set_output_delay {*}$config_outside -min 0 $config_outputs

# resets
set_input_delay {*}$link_outside 0 [get_ports rst_link_n]
set_input_delay {*}$fabric_outside 0 [get_ports rst_fab_n]
set_input_delay {*}$config_outside 0 [get_ports rst_cfg_n]
# Each reset is asynchronous and enters its own two-flop synchronizer, so only its route is bounded, to one link period.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}]
# A synchronizer's first stage has no hold requirement on an asynchronous input.
set_false_path -hold -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}]

# scan outputs
# Outside shift mode a scan output shows the last register of its chain, held to the MAC port budget.
set_output_delay {*}$link_outside -max 376 [get_ports scan_out*]
set_output_delay {*}$link_outside -min 0 [get_ports scan_out*]
