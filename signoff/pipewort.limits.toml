kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["sample_clk"]
modes = ["func", "bist"]
period_ns = 61.09
uncertainty_ns = [0.05, 1.833]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["sample_i*", "sample_q*"]
modes = ["func", "bist"]
input_ns = [0.0, 24.0]
against = "pin"

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = ["host_irq", "host_ack"]
modes = ["func", "bist"]
output_ns = [0.0, 0.26]
against = "mean"

[[timing.port]]
name = ["test_bist_done", "test_bist_fail"]
modes = ["bist"]
output_ns = [0.0, 0.26]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_acq_pass_cycles"
max = 16368

# Outline at RTL freeze: 1,586,622 um2 of cells and 1,223,617 um2 of macros
# at 53% core utilisation give a core of 2,302.7 um and a die of 3,028.4 um.
[[goal]]
figure = "die_area_um2"
max = 9171500
