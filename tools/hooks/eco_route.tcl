# ECO ROUTES
# The edited nets are routed without timing, and antennas on them are cured by metal bridges alone, because
# the router would otherwise add diodes or repeaters, which a metal-only change cannot take.
detailed_route -output_drc $eco_output.drc.rpt -bottom_routing_layer $low -top_routing_layer $high \
    -no_timing -bridge_antennas -verbose 1
