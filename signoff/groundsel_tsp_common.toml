include = "signoff/groundsel_tsp.limits.toml"
design = "designs/groundsel_tsp.json"

# The layout is the final one, or a metal-only ECO's (-D layout=eco/NAME).
[vars]
layout = "final"

[files]
synth = "build/groundsel_tsp/synth/groundsel_tsp.v"
def = "build/groundsel_tsp/$layout.def"
gds = "build/groundsel_tsp/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/groundsel_tsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/groundsel_tsp_shift.sdc"]

# POWER
# Power, and the IR drop at that power, are taken over the workload's sustained traffic, from the first hit of
# the saturated bunches to the last beat on the sample buses, as the testbench prints the two times.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# MACROS
# The SRAM LEFs are run-time copies with ANTENNAGATEAREA 0.06 on every input pin.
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
lib = { ss_100C_1v60 = "views/link_serializer_ss_100C_1v60.lib", tt_025C_1v80 = "views/link_serializer_tt_025C_1v80.lib", ff_n40C_1v95 = "views/link_serializer_ff_n40C_1v95.lib" }
model = ["views/link_serializer_model.sv"]

[[macro]]
name = "tsp_quadrant"
lef = "build/tsp_quadrant/abstract/tsp_quadrant.lef"
gds = "build/tsp_quadrant/final.gds"
lib = { slow = "build/tsp_quadrant/abstract/tsp_quadrant_ss.lib", typical = "build/tsp_quadrant/abstract/tsp_quadrant_tt.lib", fast = "build/tsp_quadrant/abstract/tsp_quadrant_ff.lib" }

# TIMING
[[timing.analog_port]]
name = ["lane0_p", "lane0_n", "lane1_p", "lane1_n"]
reason = "the serializer's differential lanes, wired straight from its south pins to the south-edge pins"

[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the SRAM views limit these pins to a 0.04 ns slew, which no cell meets. The layout holds every SRAM input to the plan's 0.5 ns at ss, driven by a register beside its macro, and the project's SRAM input check (make sram-slew) measures each pin on the final layout with extracted parasitics against 0.5 ns"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_quadrant*.rst_n", "u_quadrant*.ring_rst_n"]
modes = ["func"]
reason = "each partition takes the raw resets and synchronizes them itself, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain of each level"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_serializer/locked"]
to = ["u_locked_sync.meta"]
stages = 2
reason = "the serializer's lock flag, asynchronous to every clock, enters the core through the two-flop synchronizer u_locked_sync"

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
