# SCAN ENABLE WINDOW
# The shift constraints with scan_en free. The tester changes scan_en only while both clocks are low, at least
# 5 ns after their falling edges and 15 ns before their next rising edges (Groundsel-TSP interface, "Scan
# shift"): from 30 to 35 ns after the rising edge at the clk pin, in the 50 ns period. The ring_clk pin may lie
# 2 ns from clk, which the uncertainty between the two clocks already holds. Each change is then timed at every
# scan flop's scan enable and every clock gate's test enable, setup against the next rising edge and hold
# against the last one.
source constraints/groundsel_tsp_shift.sdc
unset_case_analysis [get_ports scan_en]
unset_input_delay [get_ports scan_en]
set_input_delay -clock clk -max 35.0 [get_ports scan_en]
set_input_delay -clock clk -min 30.0 [get_ports scan_en]
