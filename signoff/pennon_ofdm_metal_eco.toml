# Sign-off configuration of a metal-only change to the block pennon_ofdm

include = ["signoff/pennon_ofdm.limits.toml", "signoff/pennon_ofdm_shared.toml"]
design = "design.json"

# The change keeps the block's name, which the lock check needs. The
# default --out folder and the figures of --record are then the block's, so
# run it with an --out folder of its own and without --record.
name = "pennon_ofdm"

# The start is the release's routed layout, and the change stands beside it
# in the metal_eco variant (make metal-eco). The start is given as DEF,
# because the sign-off tools cannot read the router's database. After a
# functional change, netlist names the folder of the resynthesized netlist
# (make eco-synth).
[vars]
flow = "build/flow"
netlist = "build/flow/synth"
layout = "build/flow/metal_eco"
start = "build/flow/eco/pennon_ofdm.def"

# Cells, fill, pins and outline stay as released. The grid's top layer and
# its vias, which no signal uses, stay as well.
[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]
layers = ["met5", "via4"]
reason = "a metal-only change uses the spares that the release placed, and keeps every base layer"
