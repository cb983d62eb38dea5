# CLOCKS
create_clock -name test_clk -period 40.0 [get_ports test_clk]

set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# MODE
# Scan shift: test_mode 01 puts test_clk on every clock root through the clock muxes.
set_case_analysis 1 [get_ports {test_mode[0]}]
# Scan shift: test_mode 01 forces every root clock gate on and bypasses the reset synchronisers.
set_case_analysis 0 [get_ports {test_mode[1]}]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER
set_input_delay -clock test_clk -max 12.0 [all_inputs -no_clocks]
set_input_delay -clock test_clk -min 0.0 [all_inputs -no_clocks]
set_output_delay -clock test_clk -max 12.0 [all_outputs]
set_output_delay -clock test_clk -min 0.0 [all_outputs]
