# EQUIVALENCE WITH EQCHECK
# The reference is written by gatesyn from the RTL with the libraries and black boxes of the level's own
# synthesis, and without the scan outputs, which the RTL ties low and the stitched netlist drives. eqcheck
# refuses inputs in its working folder and paths through a symbolic link, so each job runs in the real path
# of its folder with its inputs one folder below. A job file takes no options beside it, so the threads are
# set in the job.
EQUIVALENCE_BUDGET_S ?= 600
EQUIVALENCE_DIFFERS := Verdict: NOT-EQUIVALENT
EQUIVALENCE_UNDECIDED_STATUS := 2
EQUIVALENCE_THREADS ?= 4
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
equivalence_comma := ,

equivalence_libs = $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SYNTH_LIBS_$(1))
equivalence_lib_list = $(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip \
	$(foreach lib,$(call equivalence_libs,$(1)),'$(abspath $(lib))')))

define equivalence_check
( rm -rf $(3) && mkdir -p $(3)/inputs && \
$(SYNTH_RUN) ref --top $(1) $(foreach lib,$(call equivalence_libs,$(1)),--lib $(lib)) \
	$(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out \
	--findings $(3)/inputs/$(1).findings -o $(3)/inputs/$(1).ref.v $(sort $(wildcard rtl/*.sv)) && \
cp $(2) $(3)/inputs/$(1).net.v && \
cp -r $(BUILD)/$(1)/synth/stages $(3)/inputs/stages && \
printf '%s\n' \
	"input_paths:" \
	"  - ['inputs/$(1).ref.v', 'inputs/$(1).ref.v.boxes']" \
	"  - ['inputs/$(1).net.v', 'inputs/$(1).ref.v.boxes']" \
	"verilog_design1_top: $(1)" \
	"verilog_design2_top: $(1)" \
	"liberty_files: [$(call equivalence_lib_list,$(1))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [clk, ring_clk]" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"hints: ['inputs/stages']" \
	"budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	"threads: $(EQUIVALENCE_THREADS)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(3)/job.yaml && \
cd "$$(realpath $(3))" && eqcheck --config job.yaml )
endef

# SCAN SHIFT SIMULATION WITH POPPY
# The netlists run in four states from X, on the kit's functional cell models without timing, with the kit's
# SRAM models and the serializer's own model.
SCAN_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(abspath views/link_serializer_pkg.sv views/link_serializer_model.sv)

define scan_simulation
( mkdir -p $(1) && cd $(1) && $(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(SCAN_MODELS) \
	$(abspath $(2) $(3)) --top scan_shift_tb )
endef

# GATE-LEVEL TESTBENCH WITH POPPY
# A testbench runs in four states from X with a netlist among its files, on the kit's functional cell models
# without timing. A bench that prints its own verdict and ends with $finish leaves Poppy's exit at 0 even when
# it fails, so only a crash or a compile error shows in the exit. A hung run is stopped after GATE_BENCH_SECONDS.
GATE_BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_BENCH_SECONDS ?= 300

define gate_bench
( mkdir -p $(1) && cd $(1) && timeout --kill-after=30 $(GATE_BENCH_SECONDS) $(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= \
	-nospecify -v $(GATE_BENCH_CELLS)/primitives.v -v $(GATE_BENCH_CELLS)/sky130_fd_sc_hd.v \
	$(addprefix -I,$(abspath $(3))) $(abspath $(2)) --top $(4) $(5) )
endef

# LOG FILTER
# Lines of the tools' own logs that the checks' console output leaves out: laypnr's notes and file records,
# Poppy's warnings and the SRAM models' access messages.
TOOL_NOTES := ^(\[(INFO|WARNING)|read |wrote |generated-by|/opt/|poppy: warning| *[0-9]+ (Reading|Writing|WARNING: Writing) )

# WIRE ESTIMATES OF THE TRUNK
# The route stage's estimates of the top's trunk nets at ss in each way of giving met5 to laypnr, against the
# first extraction. A report, not a check.
.PHONY: estimate-rc
estimate-rc: $(BUILD)/groundsel_tsp/4_route.odb $(CHECKS_DIR)/groundsel_tsp/4_route_ss.spef | $(TOOLS_DEFINED)
	LEVEL=groundsel_tsp BUILD_DIR=$(BUILD) FUNC_SDC=$(SDC_groundsel_tsp) SHIFT_SDC=$(SHIFT_SDC_groundsel_tsp) \
	DATABASE=$< PARASITICS=$(CHECKS_DIR)/groundsel_tsp/4_route \
	$(PNR_RUN) tools/estimate_rc.tcl > $(BUILD)/groundsel_tsp/reports/4_estimate_rc.txt 2>&1 \
		|| { echo "FAIL: estimate-rc could not run, see $(BUILD)/groundsel_tsp/reports/4_estimate_rc.txt"; exit 1; }
	@grep -Ev '$(TOOL_NOTES)' $(BUILD)/groundsel_tsp/reports/4_estimate_rc.txt
