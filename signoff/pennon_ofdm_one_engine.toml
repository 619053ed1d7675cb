# Sign-off configuration of the one-engine derivative of pennon_ofdm

include = ["signoff/pennon_ofdm_one_engine.limits.toml", "signoff/pennon_ofdm_shared.toml"]
design = "design_one_engine.json"

# Another layout can be judged with -D layout=FOLDER
[vars]
flow = "build/pennon_ofdm_one_engine/flow"
netlist = "build/pennon_ofdm_one_engine/flow/synth"
layout = "build/pennon_ofdm_one_engine/flow/eco"
