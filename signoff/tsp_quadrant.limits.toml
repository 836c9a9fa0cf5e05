kind = "block"
kit = "sky130hd"
cells = 32000                          # twice the planned 16,000 cells

[limits]
ir_drop_pct = 0.5                      # partition share of the 2% static drop; the top has 1.5

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[timing]
max_delay_ns = 12.475                  # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.475                     # 80.16 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0                      # 10 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                       # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.35]

[[goal]]
figure = "die_area_um2"
max = 314500                           # 1070.42 x 293.76 um, the outline for 50% utilization
