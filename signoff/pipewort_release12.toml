include = ["signoff/pipewort.limits.toml", "signoff/pipewort.design.toml"]
design = "build/release12/design.json"
patience = 4

[vars]
flow = "build/release12/flow"

[files]
synth = "build/release12/synth/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# RELEASE 1.1 AS THE START
[frozen]
start = "build/eco/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia2", "TopMetal2"]
reason = "Release 1.2 is a metal-only change of release 1.1: spare cells are joined and only the changed nets are routed again, on the signal layers Metal1 to TopMetal1, so TopMetal2 with the grid and bond pads stays as well."

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
