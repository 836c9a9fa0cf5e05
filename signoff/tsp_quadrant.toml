include = "signoff/tsp_quadrant.limits.toml"
design = "designs/tsp_quadrant.json"

# The layout is the final one, or a metal-only ECO's (-D layout=eco/NAME).
[vars]
layout = "final"

[files]
synth = "build/tsp_quadrant/synth/tsp_quadrant.v"
def = "build/tsp_quadrant/$layout.def"
gds = "build/tsp_quadrant/$layout.gds"

# POWER
# Power, and the IR drop at that power, are taken over the workload's sustained traffic, from the first hit of
# the saturated bunches to the last beat on the sample buses, as the testbench prints the two times.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# MACROS
# The partition is tested where it stands, in the top's testbench, so the top's macros need their models here.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "link_serializer"
lef = "views/link_serializer.lef"
model = ["views/link_serializer_model.sv"]

# PARTITION BENCH
# The top never lowers hit_ready after its reset, so the partition's hit buffer and sample bus flow control are
# tested on the partition alone.
[[extra_bench]]
top = "tsp_quadrant_tb"
files = ["tb/tsp_bench_pkg.sv", "tb/tsp_quadrant_tb.sv"]
inc = ["tb"]
plusargs = ["+test=backpressure"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsp_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsp_quadrant_shift.sdc"]

# PORT BUDGETS
# The partition's own split of the top's budgets. Every boundary path is registered inside the partition.
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 6.4]                  # the top's 5.6 ns plus 0.8 ns for its port buffer and route
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 60.0]                 # a hop between two partitions keeps each side within 40 ns
output_ns = [0.0, 60.0]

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each reset in step with its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_alive"]
reason = "the ring node's four-phase handshake, with a two-flop synchronizer on each side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_data", "u_ring_node.read_data"]
reason = "held by the handshake, since the core reads the access only after the synchronized request and the ring reads the read data only after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch of a scan chain where it passes from ring_clk to clk, placed beside the last ring_clk register and clocked by it; it feeds only the next register's scan input and holds the shifted bit while ring_clk is high"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "scan shift through a lockup latch: in shift the tester drives both clocks with one waveform, their rising edges within 2 ns, and the latch opens only when ring_clk falls, so the clk register takes the bit a cycle after ring_clk launched it whichever clock rises first; the shift SDC times the path in full and the scan shift simulation shifts it with ring_clk 2 ns late and early"
