# CLOCKS
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name sample_clk -period 61.09 [get_ports sample_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set_clock_uncertainty -setup 1.833 [get_clocks sample_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# BIST mode: test_mode 10 selects every functional clock at the clock muxes.
set_case_analysis 0 [get_ports {test_mode[0]}]
# BIST mode: test_mode 10 forces every root clock gate on and drives the BIST outputs.
set_case_analysis 1 [get_ports {test_mode[1]}]
# BIST mode: scan flops take their functional data input.
set_case_analysis 0 [get_ports test_scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE PORT
set_input_delay -clock sample_clk -max 24.0 [get_ports {sample_i[*] sample_q[*]}]
set_input_delay -clock sample_clk -min 0.0 [get_ports {sample_i[*] sample_q[*]}]

# SPI TARGET
# Mode 0: the host launches spi_cs_n and spi_mosi on the falling edge, and the
# rising edge samples them. The release of spi_cs_n resets u_spi directly, so
# its recovery is timed against that first rising edge.
set_input_delay -clock spi_sck -clock_fall -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# HOST PINS
set host_clock [at_mean_arrival core_clk]
set_output_delay {*}$host_clock -max 0.26 [get_ports {host_irq host_ack}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {host_irq host_ack}]

# BIST PINS
set_output_delay {*}$host_clock -max 0.26 [get_ports {test_bist_done test_bist_fail}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {test_bist_done test_bist_fail}]

# ASYNCHRONOUS INPUTS
# rst_n asserts asynchronously and is released through the reset synchronisers.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# test_bist_start passes a two-flop synchroniser.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports test_bist_start]
# test_bist_start has no hold relation to core_clk.
set_false_path -hold -from [get_ports test_bist_start]
# Scan inputs are static in BIST mode; the first flop of each chain
# captures them only with test_scan_en high.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {test_scan_in[*]}]
# Scan inputs have no hold relation in BIST mode.
set_false_path -hold -from [get_ports {test_scan_in[*]}]

# CLOCK CROSSINGS
# Sample FIFO: Gray write pointer and FIFO words read in the core domain behind its synchronisers.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
# Sample FIFO: no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
# Sample FIFO: Gray read pointer and reset release back into the sample domain.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
# Sample FIFO: no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]
# SPI bridge: request level and its held address and data into the core domain.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# SPI bridge: no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# SPI bridge: acknowledge level and its held read data into the SPI domain.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# SPI bridge: no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
