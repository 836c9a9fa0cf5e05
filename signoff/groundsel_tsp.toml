include = "signoff/groundsel_tsp_common.toml"
name = "groundsel_tsp"

# The released top is the routed layout of release 2.0 with a metal-only fix. Its cells, fill and taps, its
# pins and outline stay as they were, so only the masks from the local interconnect up change.
[frozen]
start = "build/base/source/build/groundsel_tsp/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the fix connects spare cells that stand in the base layers and reroutes only the nets whose pins it changes, so release 2.0's base layers are kept"
