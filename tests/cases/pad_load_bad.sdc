# BOARD
set_load 10.0 [all_outputs]
set_load 12.0 [get_ports spi_miso]
