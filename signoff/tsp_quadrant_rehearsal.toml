include = ["signoff/tsp_quadrant.toml"]
name = "tsp_quadrant-rehearsal"

# The rehearsal puts two spare inverters in series into one net, so the logic may differ by that inverter pair
# only. A functional fix gets a configuration of its own, which keeps the base layers alone and takes the
# resynthesized RTL as files.synth.
[frozen]
start = "build/tsp_quadrant/final.def"
keep = ["logic", "base_layers"]
reason = "a metal-only ECO on the routed partition changes wires and vias only, and connects spare cells that stand in the base layers"
