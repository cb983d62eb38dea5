# A 1 pF wire load on the net of the SPI request flop, over its driver's
# max_capacitance. With BAD_PORT given, that output port carries a 16 pF board
# load instead, over the 15 pF range of its pad's tables.
if {[info exists ::env(BAD_PORT)]} {
  set_load 16.0 [get_ports $::env(BAD_PORT)]
} else {
  set_load 1.0 [get_nets -of_objects [get_pins u_core.u_spi.req_reg/Q]]
}
