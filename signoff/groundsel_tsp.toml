include = "signoff/groundsel_tsp_common.toml"
name = "groundsel_tsp"

# The released top is the routed layout of release 1.4 with a metal-only fix. Its cells, fill and taps, its
# pins and outline, and every shape on met4, met5, via3 and via4 stay as they were, so only the masks from
# the local interconnect to met3 change.
[frozen]
start = "build/base/source/build/groundsel_tsp/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["met4", "met5", "via3", "via4"]
reason = "the fix connects spare cells that stand in the base layers and routes its nets on met1 to met3 alone, so the base layers and the upper masks of release 1.4 are kept"
