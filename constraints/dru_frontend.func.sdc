# dru_frontend, functional mode (ps, fF)

set clk_period 909
set ring_period 10000
set boundary_share 0.7

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 5 [get_clocks ring_clk]

# scan_en is held low outside scan shift, which has its own mode
set_case_analysis 0 [get_ports scan_en]

# electrical limits, drivers and loads, as the top's port stages give them
set_max_transition 160 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# core ports, 30% of the period on our side of each boundary path
set core_inputs [get_ports {core_reset ring_reset_core scan_en scan_in[0]
  query_data[*] query_valid query_last query_fill_count[*] query_waiting coef_credit[*]}]
set core_outputs [get_ports {scan_out[0] query_ready query_hold query_started cfg_valid
  coef_valid[*] coef_data[*]}]
set core_clock [at_mean_arrival clk]
set core_budget [expr {$boundary_share * $clk_period}]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring ports
set ring_inputs [get_ports {ring_reset core_reset_ring scan_in[1]
  ring_in_data[*] ring_in_valid ring_in_last ring_out_ready}]
set ring_outputs [get_ports {scan_out[1] ring_in_ready
  ring_out_data[*] ring_out_valid ring_out_last}]
set ring_clock [at_mean_arrival ring_clk]
set ring_budget [expr {$boundary_share * $ring_period}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# clk and ring_clk crossings
# The ring side and the core meet through a synchronized request and acknowledge, and the
# data they pass is stable whenever it is read, so a crossing keeps only a bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring side into the core.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Nor from the ring side into the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
