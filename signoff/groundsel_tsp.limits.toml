kind = "block"
kit = "sky130hd"
cells = 28000                          # twice the planned 14,000 top cells

[limits]
ir_drop_pct = 1.5                      # top share of the 2% static drop; the partition has 0.5

[routing]
top_layer = "met5"
top_supply_layer = "met5"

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

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = ["sample*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["bunch_reset", "status_*"]
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 9.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0, link_serializer = 32.4 }

[[goal]]
figure = "bench_hit_rate"
min = 1.0

[[goal]]
figure = "bench_word_rate"
min = 1.0

[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 6585200                          # 4442.22 x 1482.40 um, the south row's width at 3:1
