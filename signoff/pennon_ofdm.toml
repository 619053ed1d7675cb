# Sign-off configuration of the block pennon_ofdm

include = ["signoff/pennon_ofdm.limits.toml", "signoff/pennon_ofdm_shared.toml"]
design = "design.json"

# Another layout can be judged with -D layout=FOLDER
[vars]
flow = "build/flow"
netlist = "build/flow/synth"
layout = "build/flow/eco"
