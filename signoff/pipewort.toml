include = ["signoff/pipewort.limits.toml", "signoff/pipewort.design.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"                # another run's folder: signoff run ... -D flow=build/flow_d

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"
