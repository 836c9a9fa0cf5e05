include = "signoff/groundsel_tsp_common.toml"
name = "groundsel_tsp"
