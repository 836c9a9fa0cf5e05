# CLOCK TREE ON GLOBAL ROUTES
# The router's own tree repair evens out the trees on the global routes, within the tree's skew limit, and
# keeps a round only where it helps. It would even the hardened blocks' clock pins out with the registers,
# not early by their own insertion, so those pins leave their nets for the repair and join them again after.
set held {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == tsp_quadrant"] -filter is_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend held $iterm [$iterm getNet]
    $iterm disconnect
}
repair_clock_tree -max_skew $::clock_max_skew -rounds 2 -judge_by skew
foreach {iterm net} $held {
    $iterm connect $net
}
estimate_parasitics -global_routing
