# PROJECT CHECKS
# The layout checks read the databases of CHECK_STAGE, and the equivalence check the final netlists that ship.
# CI builds only to placement and checks that netlist.
CHECKS_DIR := $(or $(BUILD),build)/checks
CHECK_STAGE ?= final
EQUIVALENCE_STAGE ?= final
CHECK_STAGES := 2_place 3_cts 4_route 4_eco final
CHECK_SCRIPTS := scripts/checks.tcl
FAULTS_DIR := $(CHECKS_DIR)/faults
export CHECK_SRAM_VIEWS := $(or $(BUILD),build)/views

.PHONY: checks project-checks checks-faults equivalence equivalence-tsp_quadrant equivalence-groundsel_tsp flat-timing \
	keepout-check ir-drop serializer-slack partition-fit scan-shift clock-tree check-views gate-ring-reset power-groups \
	sram-gates sram-slew spare-cells cell-kinds
.PHONY: equivalence-faults flat-timing-faults keepout-check-faults ir-drop-faults serializer-slack-faults \
	partition-fit-faults scan-shift-faults clock-tree-faults check-views-faults gate-ring-reset-faults \
	power-groups-faults sram-gates-faults sram-slew-faults spare-cells-faults cell-kinds-faults

# Each check names its logs in CHECK_LOGS_<check>, which the sign-off summary reads.
PROJECT_CHECKS := equivalence flat-timing keepout-check ir-drop serializer-slack partition-fit scan-shift clock-tree \
	check-views gate-ring-reset power-groups sram-gates sram-slew spare-cells cell-kinds gate-enables gate-activity

checks: $(PROJECT_CHECKS)

project-checks: checks

checks-faults: equivalence-faults flat-timing-faults keepout-check-faults ir-drop-faults serializer-slack-faults \
	partition-fit-faults scan-shift-faults clock-tree-faults check-views-faults gate-ring-reset-faults power-groups-faults \
	sram-gates-faults sram-slew-faults spare-cells-faults cell-kinds-faults gate-enables-faults gate-activity-faults \
	signoff-summary-faults

include tools/checks.mk

# Runs a check into its log and keeps the log only if the check passed, so a failed check runs again. A run
# that stops without a FAIL line of its own gets one. The console shows the log without the tools' notes.

define check_run
@mkdir -p $(dir $(2))
@if $(1) > $(2).part 2>&1; then status=0; else status=$$?; fi; \
	grep -Ev '$(TOOL_NOTES)' $(2).part || true; \
	if [ $$status -ne 0 ]; then \
		grep -q '^FAIL' $(2).part || echo "FAIL: $(3) could not run (exit $$status), see $(2).part"; \
		exit 1; \
	fi
@mv $(2).part $(2)
endef

# Runs a check on a copy with planted faults, which must fail and name every fault listed in the expected file.
define expect_failure
@mkdir -p $(dir $(2))
@if $(1) > $(2) 2>&1; then echo "FAIL: $(3) passed a copy with planted faults, see $(2)"; exit 1; fi
@while read -r message; do \
	grep -qF -- "$$message" $(2) || { echo "FAIL: $(3) missed the planted fault: $$message, see $(2)"; exit 1; }; \
done < $(4)
@grep -E '^FAIL' $(2) || grep -F -f $(4) $(2)
@echo "planted faults found: $(3)"
endef

# NETLISTS, PARASITICS AND SCAN CHAINS FROM EACH DATABASE
define check_views
$(CHECKS_DIR)/$(1)/$(2).v $(CHECKS_DIR)/$(1)/$(2).noscan.v $(CHECKS_DIR)/$(1)/$(2).state &: \
		$(BUILD)/$(1)/$(2).odb scripts/write_netlist.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	@mkdir -p $(CHECKS_DIR)/$(1)
	DATABASE=$$< OUTPUT=$(CHECKS_DIR)/$(1)/$(2) $$(PNR_RUN) scripts/write_netlist.tcl > $(CHECKS_DIR)/$(1)/$(2).netlist.log 2>&1

$(CHECKS_DIR)/$(1)/$(2)_ss.spef $(CHECKS_DIR)/$(1)/$(2)_ff.spef $(CHECKS_DIR)/$(1)/$(2).parasitics &: \
		$(BUILD)/$(1)/$(2).odb scripts/write_parasitics.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	@mkdir -p $(CHECKS_DIR)/$(1)
	DATABASE=$$< OUTPUT=$(CHECKS_DIR)/$(1)/$(2) $$(PNR_RUN) scripts/write_parasitics.tcl \
		> $(CHECKS_DIR)/$(1)/$(2).parasitics.log 2>&1

$(CHECKS_DIR)/$(1)/$(2).chains: $(BUILD)/$(1)/$(2).odb scripts/scan_chains.tcl $(CHECK_SCRIPTS) \
		$(if $(filter groundsel_tsp,$(1)),$(CHECKS_DIR)/tsp_quadrant/$(2).chains) | $(TOOLS_DEFINED)
	@mkdir -p $(CHECKS_DIR)/$(1)
	DATABASE=$$< OUTPUT=$$@ PARTITION_CHAINS=$(CHECKS_DIR)/tsp_quadrant/$(2).chains \
		$$(PNR_RUN) scripts/scan_chains.tcl > $$@.log 2>&1
endef

$(foreach level,tsp_quadrant groundsel_tsp,$(foreach stage,$(CHECK_STAGES),$(eval $(call check_views,$(level),$(stage)))))

# The register order of each chain is read from the database in which the chains were stitched, so that a
# later stage that reorders a chain fails the scan shift check there. At that stage itself the order is the
# netlist's own, so only a shift fault can fail.
SCAN_ORDER_STAGE := 2_place

$(CHECKS_DIR)/%/stitched.order: $(BUILD)/%/$(SCAN_ORDER_STAGE).odb scripts/scan_order.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	@mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(PNR_RUN) scripts/scan_order.tcl > $@.log 2>&1

PARTITION_AT := $(CHECKS_DIR)/tsp_quadrant/$(CHECK_STAGE)
TOP_AT := $(CHECKS_DIR)/groundsel_tsp/$(CHECK_STAGE)
LOGS_AT := $(CHECKS_DIR)/logs/$(CHECK_STAGE)

# EQUIVALENCE
EQUIVALENCE_STAGE_tsp_quadrant := $(EQUIVALENCE_STAGE)
EQUIVALENCE_STAGE_groundsel_tsp := $(EQUIVALENCE_STAGE)
CHECK_LOGS_equivalence := $(foreach level,tsp_quadrant groundsel_tsp,\
	$(CHECKS_DIR)/logs/$(EQUIVALENCE_STAGE_$(level))/equivalence_$(level).log)

equivalence: equivalence-tsp_quadrant equivalence-groundsel_tsp

define equivalence_rules
equivalence-$(1): $(CHECKS_DIR)/logs/$(EQUIVALENCE_STAGE_$(1))/equivalence_$(1).log

$(CHECKS_DIR)/logs/$(EQUIVALENCE_STAGE_$(1))/equivalence_$(1).log: $(CHECKS_DIR)/$(1)/$(EQUIVALENCE_STAGE_$(1)).noscan.v \
		$(BUILD)/$(1)/synth/$(1).v | $(TOOLS_DEFINED)
	$$(call check_run,( $$(call equivalence_check,$(1),$$<,$(CHECKS_DIR)/equivalence/$(1)); status=$$$$?; \
		if [ $$$$status = 0 ]; then echo "PASS: $(1) $(EQUIVALENCE_STAGE_$(1)) netlist equal to the RTL"; \
		elif [ $$$$status = $(EQUIVALENCE_UNDECIDED_STATUS) ]; then \
			echo "FAIL: $(1) $(EQUIVALENCE_STAGE_$(1)) netlist against the RTL undecided within the budget"; \
		else echo "FAIL: $(1) $(EQUIVALENCE_STAGE_$(1)) netlist not shown equal to the RTL"; fi; \
		exit $$$$status ),$$@,equivalence of $(1))
endef

$(foreach level,tsp_quadrant groundsel_tsp,$(eval $(call equivalence_rules,$(level))))

# The copy has the drivers of two partition outputs exchanged.
equivalence-faults: $(CHECKS_DIR)/tsp_quadrant/$(EQUIVALENCE_STAGE).noscan.v $(BUILD)/tsp_quadrant/synth/tsp_quadrant.v \
		scripts/plant_netlist_fault.py | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	python3 scripts/plant_netlist_fault.py $< $(FAULTS_DIR)/equivalence.v --swap-drivers sample_ready hit_valid
	@echo '$(EQUIVALENCE_DIFFERS)' > $(FAULTS_DIR)/equivalence.expected
	$(call expect_failure,$(call equivalence_check,tsp_quadrant,$(FAULTS_DIR)/equivalence.v,$(FAULTS_DIR)/equivalence),$(FAULTS_DIR)/equivalence.log,equivalence,$(FAULTS_DIR)/equivalence.expected)

# FLAT TIMING ACROSS BOTH LEVELS
FLAT_INPUTS := $(foreach prefix,$(PARTITION_AT) $(TOP_AT),$(prefix).v $(prefix).state $(prefix)_ss.spef $(prefix)_ff.spef)

CHECK_LOGS_flat-timing := $(LOGS_AT)/flat_timing_func.log $(LOGS_AT)/flat_timing_shift.log $(LOGS_AT)/flat_timing_scan_enable.log

flat-timing: $(CHECK_LOGS_flat-timing)

$(LOGS_AT)/flat_timing_%.log: $(FLAT_INPUTS) scripts/flat_timing.tcl $(CHECK_SCRIPTS) constraints/groundsel_tsp_%.sdc | $(TOOLS_DEFINED)
	$(call check_run,MODE=$* TOP=$(TOP_AT) PARTITION=$(PARTITION_AT) REPORT=$(LOGS_AT)/flat_timing_$*.rpt \
		$(STA_RUN) scripts/flat_timing.tcl,$@,flat timing in mode $*)

# The scan enable constraints take in the shift constraints.
$(LOGS_AT)/flat_timing_scan_enable.log: constraints/groundsel_tsp_shift.sdc

# The copy of the partition has twelve delay cells on its hit_valid output. The copy of the scan enable
# constraints lets the tester change scan_en from the rising edge to 2 ns before the next one, and holds the
# scan enable of one partition constant.
flat-timing-faults: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb $(FLAT_INPUTS) scripts/plant_faults.tcl \
		constraints/groundsel_tsp_scan_enable.sdc constraints/groundsel_tsp_shift.sdc | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=timing DATABASE=$< OUTPUT=$(FAULTS_DIR)/timing.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/timing_plant.log 2>&1
	DATABASE=$(FAULTS_DIR)/timing.odb OUTPUT=$(FAULTS_DIR)/timing $(PNR_RUN) scripts/write_netlist.tcl > $(FAULTS_DIR)/timing_netlist.log 2>&1
	DATABASE=$(FAULTS_DIR)/timing.odb OUTPUT=$(FAULTS_DIR)/timing $(PNR_RUN) scripts/write_parasitics.tcl > $(FAULTS_DIR)/timing_parasitics.log 2>&1
	$(call expect_failure,MODE=func TOP=$(TOP_AT) PARTITION=$(FAULTS_DIR)/timing REPORT=$(FAULTS_DIR)/timing.rpt \
		$(STA_RUN) scripts/flat_timing.tcl,$(FAULTS_DIR)/timing.log,flat timing,$(FAULTS_DIR)/timing.odb.expected)
	sed -e 's/-max 35.0/-max 48.0/' -e 's/-min 30.0/-min 0.0/' constraints/groundsel_tsp_scan_enable.sdc \
		> $(FAULTS_DIR)/scan_enable.sdc
	echo 'set_case_analysis 1 [get_pins u_quadrant2/scan_en]' >> $(FAULTS_DIR)/scan_enable.sdc
	@printf '%s\n' 'scan_en setup at ss' 'scan_en hold at ff' 'scan enable pins are not timed from scan_en' \
		> $(FAULTS_DIR)/scan_enable.expected
	$(call expect_failure,MODE=scan_enable SDC=$(FAULTS_DIR)/scan_enable.sdc TOP=$(TOP_AT) PARTITION=$(PARTITION_AT) \
		REPORT=$(FAULTS_DIR)/scan_enable.rpt $(STA_RUN) scripts/flat_timing.tcl,$(FAULTS_DIR)/scan_enable.log,scan enable timing,$(FAULTS_DIR)/scan_enable.expected)

# KEEP-OUT
CHECK_LOGS_keepout-check := $(LOGS_AT)/keepout.log

keepout-check: $(CHECK_LOGS_keepout-check)

$(LOGS_AT)/keepout.log: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb scripts/check_keepout.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< $(PNR_RUN) scripts/check_keepout.tcl,$@,keep-out check)

keepout-check-faults: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb scripts/plant_faults.tcl | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=keepout DATABASE=$< OUTPUT=$(FAULTS_DIR)/keepout.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/keepout_plant.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/keepout.odb $(PNR_RUN) scripts/check_keepout.tcl,$(FAULTS_DIR)/keepout.log,keep-out check,$(FAULTS_DIR)/keepout.odb.expected)

# SUMMED IR DROP
IR_DIR := $(CHECKS_DIR)/ir/$(CHECK_STAGE)
# Each level's workload power per instance comes from its own sign-off run.
SIGNOFF_DIR ?= $(or $(BUILD),build)/signoff
WORKLOAD_POWER_tsp_quadrant := $(SIGNOFF_DIR)/tsp_quadrant/power/instances.tsv
WORKLOAD_POWER_groundsel_tsp := $(SIGNOFF_DIR)/groundsel_tsp/power/instances.tsv

CHECK_LOGS_ir-drop := $(LOGS_AT)/ir_drop.log

ir-drop: $(CHECK_LOGS_ir-drop)

$(IR_DIR)/tsp_quadrant.result: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb $(WORKLOAD_POWER_tsp_quadrant) scripts/ir_drop.tcl \
		$(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	@mkdir -p $(@D)
	DATABASE=$< POWER=$(WORKLOAD_POWER_tsp_quadrant) OUTPUT=$(IR_DIR)/tsp_quadrant \
		$(PNR_RUN) scripts/ir_drop.tcl > $(IR_DIR)/tsp_quadrant.log 2>&1

$(LOGS_AT)/ir_drop.log: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb $(WORKLOAD_POWER_groundsel_tsp) \
		$(IR_DIR)/tsp_quadrant.result | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< POWER=$(WORKLOAD_POWER_groundsel_tsp) PARTITION_RESULT=$(IR_DIR)/tsp_quadrant.result \
		OUTPUT=$(IR_DIR)/groundsel_tsp $(PNR_RUN) scripts/ir_drop.tcl,$@,summed IR drop)

# The copy of the partition keeps one met4 strap of vccd1.
ir-drop-faults: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb scripts/plant_faults.tcl | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=ir DATABASE=$< OUTPUT=$(FAULTS_DIR)/ir.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/ir_plant.log 2>&1
	DATABASE=$(FAULTS_DIR)/ir.odb POWER=$(WORKLOAD_POWER_tsp_quadrant) OUTPUT=$(FAULTS_DIR)/ir_tsp_quadrant \
		$(PNR_RUN) scripts/ir_drop.tcl > $(FAULTS_DIR)/ir_partition.log 2>&1
	$(call expect_failure,DATABASE=$(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb POWER=$(WORKLOAD_POWER_groundsel_tsp) \
		PARTITION_RESULT=$(FAULTS_DIR)/ir_tsp_quadrant.result OUTPUT=$(FAULTS_DIR)/ir_groundsel_tsp \
		$(PNR_RUN) scripts/ir_drop.tcl,$(FAULTS_DIR)/ir.log,summed IR drop,$(FAULTS_DIR)/ir.odb.expected)

# SERIALIZER SLACK
CHECK_LOGS_serializer-slack := $(LOGS_AT)/serializer_slack.log

serializer-slack: $(CHECK_LOGS_serializer-slack)

$(LOGS_AT)/serializer_slack.log: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb $(TOP_AT)_ss.spef $(TOP_AT)_ff.spef \
		scripts/serializer_slack.tcl $(CHECK_SCRIPTS) constraints/groundsel_tsp_func.sdc | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< PARASITICS=$(TOP_AT) REPORT=$(LOGS_AT)/serializer_slack.rpt \
		$(STA_RUN) scripts/serializer_slack.tcl,$@,serializer slack)

# The copy has the hold delay cells of one serializer data pin bypassed, and twelve delay cells before another.
serializer-slack-faults: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb scripts/plant_faults.tcl | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=serializer DATABASE=$< OUTPUT=$(FAULTS_DIR)/serializer.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/serializer_plant.log 2>&1
	DATABASE=$(FAULTS_DIR)/serializer.odb OUTPUT=$(FAULTS_DIR)/serializer $(PNR_RUN) scripts/write_parasitics.tcl \
		> $(FAULTS_DIR)/serializer_parasitics.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/serializer.odb PARASITICS=$(FAULTS_DIR)/serializer REPORT=$(FAULTS_DIR)/serializer.rpt \
		$(STA_RUN) scripts/serializer_slack.tcl,$(FAULTS_DIR)/serializer.log,serializer slack,$(FAULTS_DIR)/serializer.odb.expected)

# SRAM INPUT SLEW
CHECK_LOGS_sram-slew := $(LOGS_AT)/sram_slew.log

sram-slew: $(CHECK_LOGS_sram-slew)

$(LOGS_AT)/sram_slew.log: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb $(TOP_AT)_ss.spef scripts/sram_slew.tcl $(CHECK_SCRIPTS) \
		constraints/groundsel_tsp_func.sdc | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< PARASITICS=$(TOP_AT) REPORT=$(LOGS_AT)/sram_slew.rpt \
		$(STA_RUN) scripts/sram_slew.tcl,$@,SRAM input slew)

# The copy has the register of one event SRAM address pin moved 1.5 mm away, and one coefficient data pin open.
sram-slew-faults: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb scripts/plant_faults.tcl | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=sram_slew DATABASE=$< OUTPUT=$(FAULTS_DIR)/sram_slew.odb $(PNR_RUN) scripts/plant_faults.tcl \
		> $(FAULTS_DIR)/sram_slew_plant.log 2>&1
	DATABASE=$(FAULTS_DIR)/sram_slew.odb OUTPUT=$(FAULTS_DIR)/sram_slew $(PNR_RUN) scripts/write_parasitics.tcl \
		> $(FAULTS_DIR)/sram_slew_parasitics.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/sram_slew.odb PARASITICS=$(FAULTS_DIR)/sram_slew \
		REPORT=$(FAULTS_DIR)/sram_slew.rpt $(STA_RUN) scripts/sram_slew.tcl,$(FAULTS_DIR)/sram_slew.log,SRAM input slew,\
		$(FAULTS_DIR)/sram_slew.odb.expected)

# SPARE CELLS
CHECK_LOGS_spare-cells := $(LOGS_AT)/spare_cells_tsp_quadrant.log $(LOGS_AT)/spare_cells_groundsel_tsp.log

spare-cells: $(CHECK_LOGS_spare-cells)

$(LOGS_AT)/spare_cells_%.log: $(BUILD)/%/$(CHECK_STAGE).odb scripts/spare_cells.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< REPORT=$(LOGS_AT)/spare_cells_$*.rpt $(PNR_RUN) scripts/spare_cells.tcl,$@,spare cells of $*)

# One copy of the top has one spare gate deleted, one spare input on a register output, and one register
# moved to the point of the die farthest from every complete group. In another, a register's output runs
# through the inverter pairs of every group within its reach, so those groups are in use and no complete
# group is left within 150 um of it.
spare-cells-faults: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb scripts/plant_faults.tcl scripts/spare_cells.tcl | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=spares DATABASE=$< OUTPUT=$(FAULTS_DIR)/spares.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/spares_plant.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/spares.odb REPORT=$(FAULTS_DIR)/spares.rpt $(PNR_RUN) scripts/spare_cells.tcl,$(FAULTS_DIR)/spares.log,spare cells,$(FAULTS_DIR)/spares.odb.expected)
	FAULT=spares_used DATABASE=$< OUTPUT=$(FAULTS_DIR)/spares_used.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/spares_used_plant.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/spares_used.odb REPORT=$(FAULTS_DIR)/spares_used.rpt $(PNR_RUN) scripts/spare_cells.tcl,$(FAULTS_DIR)/spares_used.log,spare cells in use,$(FAULTS_DIR)/spares_used.odb.expected)

# A metal-only ECO's layout is judged as any other, so the groups whose spares it uses count as incomplete.
define spare_cells_eco_rule
.PHONY: spare-cells-eco-$(1)-$(2)
spare-cells-eco-$(1)-$(2): $(CHECKS_DIR)/logs/eco/spare_cells_$(1)_$(2).log

$(CHECKS_DIR)/logs/eco/spare_cells_$(1)_$(2).log: $(BUILD)/$(1)/eco/$(2).odb scripts/spare_cells.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$$(call check_run,DATABASE=$$< REPORT=$(CHECKS_DIR)/logs/eco/spare_cells_$(1)_$(2).rpt $$(PNR_RUN) scripts/spare_cells.tcl,$$@,spare cells of $(1) after $(2))
endef

$(foreach edits,$(ECO_EDITS),$(eval $(call spare_cells_eco_rule,$(notdir $(patsubst %/,%,$(dir $(edits)))),$(basename $(notdir $(edits))))))

# PLACED CELLS BY KIND
CHECK_LOGS_cell-kinds := $(LOGS_AT)/cell_kinds_tsp_quadrant.log $(LOGS_AT)/cell_kinds_groundsel_tsp.log

cell-kinds: $(CHECK_LOGS_cell-kinds)

$(LOGS_AT)/cell_kinds_%.log: $(BUILD)/%/$(CHECK_STAGE).odb scripts/cell_kinds.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< REPORT=$(LOGS_AT)/cell_kinds_$*.rpt $(PNR_RUN) scripts/cell_kinds.tcl,$@,cell kinds of $*)

# The copy of the partition has a buffer of no known name, and a buffer named as a hold cell on the clk port.
cell-kinds-faults: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb scripts/plant_faults.tcl scripts/cell_kinds.tcl | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=cell_kinds DATABASE=$< OUTPUT=$(FAULTS_DIR)/cell_kinds.odb $(PNR_RUN) scripts/plant_faults.tcl \
		> $(FAULTS_DIR)/cell_kinds_plant.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/cell_kinds.odb REPORT=$(FAULTS_DIR)/cell_kinds.rpt \
		$(PNR_RUN) scripts/cell_kinds.tcl,$(FAULTS_DIR)/cell_kinds.log,cell kinds,$(FAULTS_DIR)/cell_kinds.odb.expected)

# PARTITION UTILIZATION AND CHANNELS
CHECK_LOGS_partition-fit := $(LOGS_AT)/utilization.log $(LOGS_AT)/channels.log

partition-fit: $(CHECK_LOGS_partition-fit)

$(LOGS_AT)/utilization.log: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb scripts/check_partition_fit.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< $(PNR_RUN) scripts/check_partition_fit.tcl,$@,partition utilization)

$(LOGS_AT)/channels.log: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb scripts/check_partition_fit.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< $(PNR_RUN) scripts/check_partition_fit.tcl,$@,partition channels)

partition-fit-faults: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb scripts/plant_faults.tcl | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=utilization DATABASE=$< OUTPUT=$(FAULTS_DIR)/utilization.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/utilization_plant.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/utilization.odb $(PNR_RUN) scripts/check_partition_fit.tcl,$(FAULTS_DIR)/utilization.log,partition utilization,$(FAULTS_DIR)/utilization.odb.expected)
	FAULT=channel DATABASE=$(word 2,$^) OUTPUT=$(FAULTS_DIR)/channel.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/channel_plant.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/channel.odb $(PNR_RUN) scripts/check_partition_fit.tcl,$(FAULTS_DIR)/channel.log,partition channels,$(FAULTS_DIR)/channel.odb.expected)

# SCAN SHIFT
SCAN_DIR := $(CHECKS_DIR)/scan/$(CHECK_STAGE)
SCAN_NETLISTS_tsp_quadrant := $(PARTITION_AT).v
SCAN_NETLISTS_groundsel_tsp := $(PARTITION_AT).v $(TOP_AT).v

CHECK_LOGS_scan-shift := $(LOGS_AT)/scan_shift_tsp_quadrant.log $(LOGS_AT)/scan_shift_groundsel_tsp.log

scan-shift: $(CHECK_LOGS_scan-shift)

SCAN_ORDERS_tsp_quadrant := --order $(CHECKS_DIR)/tsp_quadrant/stitched.order
SCAN_ORDERS_groundsel_tsp := --order $(CHECKS_DIR)/groundsel_tsp/stitched.order \
	--partition-order $(CHECKS_DIR)/tsp_quadrant/stitched.order

define scan_rules
$(SCAN_DIR)/$(1)/scan_shift_tb.sv: $(CHECKS_DIR)/$(1)/$(CHECK_STAGE).chains $(filter %.order,$(SCAN_ORDERS_$(1))) \
		scripts/scan_testbench.py
	@mkdir -p $$(@D)
	python3 scripts/scan_testbench.py --chains $$< $(SCAN_ORDERS_$(1)) --top $(1) --output $$@

$(LOGS_AT)/scan_shift_$(1).log: $(SCAN_DIR)/$(1)/scan_shift_tb.sv $(SCAN_NETLISTS_$(1)) | $(TOOLS_DEFINED)
	$$(call check_run,$$(call scan_simulation,$(SCAN_DIR)/$(1),$(SCAN_NETLISTS_$(1)),$$<),$$@,scan shift of $(1))
endef

$(foreach level,tsp_quadrant groundsel_tsp,$(eval $(call scan_rules,$(level))))

# The partition copies have the scan input of one register of chain 1 tied low, two registers of chain 0 in
# each other's place, or the lockup latch of chain 1 turned into a buffer. The top copies have the outputs of
# two chains exchanged, two registers of its chain 0 in each other's place, or the lockup latch of its chain 1
# turned into a buffer. An exchange keeps the chain's length, so only the order check can see it. A buffer in
# place of a lockup latch lets clk, when ring_clk leads it by the tester's skew, take the bit that ring_clk
# has just shifted, so the chain loses a bit there.
scan_fault_run = $(call expect_failure,$(call scan_simulation,$(FAULTS_DIR)/scan,$(2),$(3)),$(FAULTS_DIR)/scan/$(1).log,$(4),$(FAULTS_DIR)/scan/$(1).expected)
PARTITION_ORDER := $(CHECKS_DIR)/tsp_quadrant/stitched.order
TOP_ORDER := $(CHECKS_DIR)/groundsel_tsp/stitched.order

scan-shift-faults: $(SCAN_DIR)/tsp_quadrant/scan_shift_tb.sv $(SCAN_DIR)/groundsel_tsp/scan_shift_tb.sv \
		$(SCAN_NETLISTS_groundsel_tsp) $(PARTITION_ORDER) $(TOP_ORDER) scripts/plant_netlist_fault.py | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)/scan
	python3 scripts/plant_netlist_fault.py $(PARTITION_AT).v $(FAULTS_DIR)/scan/tsp_quadrant.v \
		--tie-scan-register $(PARTITION_ORDER) 1 500
	@echo "FAIL: scan chain 1" > $(FAULTS_DIR)/scan/tsp_quadrant.expected
	$(call scan_fault_run,tsp_quadrant,$(FAULTS_DIR)/scan/tsp_quadrant.v,$<,scan shift of tsp_quadrant)
	python3 scripts/plant_netlist_fault.py $(PARTITION_AT).v $(FAULTS_DIR)/scan/tsp_quadrant_order.v \
		--swap-scan-registers $(PARTITION_ORDER) 0 300 900
	@printf 'FAIL: scan chain 0 position 300 (\nFAIL: scan chain 0 position 900 (\n' > $(FAULTS_DIR)/scan/tsp_quadrant_order.expected
	$(call scan_fault_run,tsp_quadrant_order,$(FAULTS_DIR)/scan/tsp_quadrant_order.v,$<,scan order of tsp_quadrant)
	python3 scripts/plant_netlist_fault.py $(PARTITION_AT).v $(FAULTS_DIR)/scan/tsp_quadrant_lockup.v --bypass-latch scan_lockup_1
	@echo "FAIL: scan chain 1" > $(FAULTS_DIR)/scan/tsp_quadrant_lockup.expected
	$(call scan_fault_run,tsp_quadrant_lockup,$(FAULTS_DIR)/scan/tsp_quadrant_lockup.v,$<,lockup latch of tsp_quadrant)
	python3 scripts/plant_netlist_fault.py $(TOP_AT).v $(FAULTS_DIR)/scan/groundsel_tsp.v --swap-drivers 'scan_out[2]' 'scan_out[4]'
	@printf 'FAIL: scan chain 2\nFAIL: scan chain 4\n' > $(FAULTS_DIR)/scan/groundsel_tsp.expected
	$(call scan_fault_run,groundsel_tsp,$(PARTITION_AT).v $(FAULTS_DIR)/scan/groundsel_tsp.v,$(word 2,$^),scan shift of groundsel_tsp)
	python3 scripts/plant_netlist_fault.py $(TOP_AT).v $(FAULTS_DIR)/scan/groundsel_tsp_order.v \
		--swap-scan-registers $(TOP_ORDER) 0 300 1000
	@printf 'FAIL: scan chain 0 position 300 (\nFAIL: scan chain 0 position 1000 (\n' > $(FAULTS_DIR)/scan/groundsel_tsp_order.expected
	$(call scan_fault_run,groundsel_tsp_order,$(PARTITION_AT).v $(FAULTS_DIR)/scan/groundsel_tsp_order.v,$(word 2,$^),scan order of groundsel_tsp)
	python3 scripts/plant_netlist_fault.py $(TOP_AT).v $(FAULTS_DIR)/scan/groundsel_tsp_lockup.v --bypass-latch scan_lockup_1
	@echo "FAIL: scan chain 1" > $(FAULTS_DIR)/scan/groundsel_tsp_lockup.expected
	$(call scan_fault_run,groundsel_tsp_lockup,$(PARTITION_AT).v $(FAULTS_DIR)/scan/groundsel_tsp_lockup.v,$(word 2,$^),lockup latch of groundsel_tsp)

# CLOCK SKEW AND INSERTION
# The top is judged on its final layout and on its first extraction, before the clock ECO stage, where the
# extracted arrivals at each depth of the tree are also held to the estimate that the route stage built it on.
CLOCK_DIR := $(CHECKS_DIR)/clock/$(CHECK_STAGE)
CLOCK_FIRST_AT := $(CHECKS_DIR)/groundsel_tsp/4_route
CLOCK_FIRST_LOGS := $(CHECKS_DIR)/logs/first_extraction
CLOCK_ESTIMATE = $(BUILD)/groundsel_tsp/reports/4_clock_estimate_func_$(1).txt

CHECK_LOGS_clock-tree := $(foreach corner,ss ff,$(CLOCK_DIR)/tsp_quadrant_$(corner).log $(LOGS_AT)/clock_tree_$(corner).log \
	$(CLOCK_FIRST_LOGS)/clock_tree_$(corner).log)

# The partition's logs come with its results, which the top's logs need.
clock-tree: $(filter-out $(CLOCK_DIR)/%,$(CHECK_LOGS_clock-tree))

# The partition's result is kept even when it fails its own bounds, so that the top is judged too.
$(CLOCK_DIR)/tsp_quadrant_%.result: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb $(PARTITION_AT)_%.spef \
		scripts/clock_tree.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< PARASITICS=$(PARTITION_AT) CORNER=$* OUTPUT=$@ \
		$(STA_RUN) scripts/clock_tree.tcl,$(CLOCK_DIR)/tsp_quadrant_$*.log,partition clock tree at $*)

$(LOGS_AT)/clock_tree_%.log: $(BUILD)/groundsel_tsp/$(CHECK_STAGE).odb $(TOP_AT)_%.spef $(CLOCK_DIR)/tsp_quadrant_%.result \
		scripts/clock_tree.tcl | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< PARASITICS=$(TOP_AT) CORNER=$* PARTITION_RESULT=$(CLOCK_DIR)/tsp_quadrant_$*.result \
		$(if $(wildcard $(BUILD)/tsp_quadrant/abstract/tsp_quadrant_$*.lib),PARTITION_LIB=$(BUILD)/tsp_quadrant/abstract/tsp_quadrant_$*.lib) \
		$(STA_RUN) scripts/clock_tree.tcl,$@,top clock tree at $*)

$(CLOCK_FIRST_LOGS)/clock_tree_%.log: $(BUILD)/groundsel_tsp/4_route.odb $(CLOCK_FIRST_AT)_%.spef \
		$(BUILD)/groundsel_tsp/reports/4_clock_estimate_func_%.txt $(CLOCK_DIR)/tsp_quadrant_%.result scripts/clock_tree.tcl | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< PARASITICS=$(CLOCK_FIRST_AT) CORNER=$* PARTITION_RESULT=$(CLOCK_DIR)/tsp_quadrant_$*.result \
		PARTITION_LIB=$(BUILD)/tsp_quadrant/abstract/tsp_quadrant_$*.lib CLOCK_ESTIMATE=$(call CLOCK_ESTIMATE,$*) \
		$(STA_RUN) scripts/clock_tree.tcl,$@,top clock tree on its first extraction at $*)

# The copy of the partition has its largest clock leaf turned into a delay buffer, and the copy of the top's
# estimate puts one depth of the tree 0.1 ns earlier.
clock-tree-faults: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb $(PARTITION_AT)_ss.spef scripts/plant_faults.tcl \
		$(CLOCK_FIRST_AT)_ss.spef $(CLOCK_DIR)/tsp_quadrant_ss.result | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=clock DATABASE=$< OUTPUT=$(FAULTS_DIR)/clock.odb $(PNR_RUN) scripts/plant_faults.tcl > $(FAULTS_DIR)/clock_plant.log 2>&1
	$(call expect_failure,DATABASE=$(FAULTS_DIR)/clock.odb PARASITICS=$(PARTITION_AT) CORNER=ss OUTPUT=$(FAULTS_DIR)/clock_ss.result \
		$(STA_RUN) scripts/clock_tree.tcl,$(FAULTS_DIR)/clock.log,clock tree,$(FAULTS_DIR)/clock.odb.expected)
	awk '$$1 == 4 { $$4 -= 0.1 } { print }' $(call CLOCK_ESTIMATE,ss) > $(FAULTS_DIR)/clock_estimate.txt
	@echo 'FAIL: depth 4 of the tree comes out' > $(FAULTS_DIR)/clock_estimate.expected
	$(call expect_failure,DATABASE=$(BUILD)/groundsel_tsp/4_route.odb PARASITICS=$(CLOCK_FIRST_AT) CORNER=ss \
		PARTITION_RESULT=$(CLOCK_DIR)/tsp_quadrant_ss.result PARTITION_LIB=$(BUILD)/tsp_quadrant/abstract/tsp_quadrant_ss.lib \
		CLOCK_ESTIMATE=$(FAULTS_DIR)/clock_estimate.txt $(STA_RUN) scripts/clock_tree.tcl,$(FAULTS_DIR)/clock_estimate.log,clock estimate,$(FAULTS_DIR)/clock_estimate.expected)

# HAND-OFF VIEWS
# Each hand-off SDC and the project's SDC of its mode are timed in sessions of their own on the hand-off netlist
# and parasitics of one corner, and the check compares their slacks.
VIEWS_LOGS := $(CHECKS_DIR)/logs/handoff
VIEWS_SLACK := $(CHECKS_DIR)/handoff_slack
views_slack = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_SLACK)/$(1)_$(mode)_$(corner).$(2)))

CHECK_LOGS_check-views := $(VIEWS_LOGS)/views_tsp_quadrant.log $(VIEWS_LOGS)/views_groundsel_tsp.log

check-views: $(CHECK_LOGS_check-views)

define views_slack_rule
$(VIEWS_SLACK)/$(1)_$(2)_$(3).project: $(HANDOFF)/MANIFEST $(call mode_sdc,$(1),$(2)) scripts/handoff_slack.tcl $(CHECK_SCRIPTS) \
		| $(TOOLS_DEFINED)
	$$(call check_run,LEVEL=$(1) VIEWS=$(HANDOFF) CORNER=$(3) KIND=project SDC=$(call mode_sdc,$(1),$(2)) OUTPUT=$$@ \
		$$(STA_RUN) scripts/handoff_slack.tcl,$$@.log,slack of $(call mode_sdc,$(1),$(2)) at $(3))

$(VIEWS_SLACK)/$(1)_$(2)_$(3).handoff: $(HANDOFF)/MANIFEST scripts/handoff_slack.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$$(call check_run,LEVEL=$(1) VIEWS=$(HANDOFF) CORNER=$(3) KIND=handoff SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
		OUTPUT=$$@ $$(STA_RUN) scripts/handoff_slack.tcl,$$@.log,slack of $(1)_$(2)_$(3).sdc)
endef

define views_rule
$(VIEWS_LOGS)/views_$(1).log: $(HANDOFF)/MANIFEST scripts/check_views.tcl $(CHECK_SCRIPTS) \
		$(call views_slack,$(1),project) $(call views_slack,$(1),handoff) | $(TOOLS_DEFINED)
	$$(call check_run,LEVEL=$(1) VIEWS=$(HANDOFF) SLACK_PROJECT=$(VIEWS_SLACK) SLACK_HANDOFF=$(VIEWS_SLACK) \
		$$(STA_RUN) scripts/check_views.tcl,$$@,hand-off views of $(1))
endef

$(foreach level,$(LEVELS),\
	$(eval $(call views_rule,$(level))) \
	$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_slack_rule,$(level),$(mode),$(corner))))))

# The copy of the partition's views has one LEF pin renamed and one bit of a bus dropped from the LEF, one pin
# dropped from the typical Liberty, no fast parasitics, the ground pin of one cell left open in the netlist with
# supplies, the slow functional SDC with its budgets counted from the clock port as before the tree, and the
# typical shift SDC with the sign-off helper sourced again, with the manifest of the original.
VIEWS_FAULTS := $(FAULTS_DIR)/views

check-views-faults: $(HANDOFF)/MANIFEST scripts/check_views.tcl scripts/handoff_slack.tcl $(CHECK_SCRIPTS) \
		$(call views_slack,tsp_quadrant,project) | $(TOOLS_DEFINED)
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/slack
	cp -r $(HANDOFF)/MANIFEST $(HANDOFF)/tsp_quadrant $(VIEWS_FAULTS)/
	sed -i -e 's/^  PIN hit_valid$$/  PIN hit_valid_q/' -e 's/^  END hit_valid$$/  END hit_valid_q/' \
		-e '/^  PIN scan_out\[1\]$$/,/^  END scan_out\[1\]$$/d' $(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant.lef
	sed -i '/^    pin("ring_out_frame") {$$/,/^    }$$/d' $(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant_tt.lib
	rm $(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant_ff.spef
	sed -i '0,/\.VGND(vssd1),/s//.VGND(),/' $(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant_power.v
	sed -i 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant_func_ss.sdc
	echo 'source /opt/signoff/sdc.tcl' >> $(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant_shift_tt.sdc
	@printf '%s\n' \
		"tsp_quadrant.lef: no pin for port hit_valid (output) of the netlist tsp_quadrant.v" \
		"tsp_quadrant.lef: pin hit_valid_q is no port of the netlist tsp_quadrant.v" \
		"tsp_quadrant.lef: bus scan_out is [0:0], [1:0] in the netlist tsp_quadrant.v" \
		"tsp_quadrant_tt.lib: no pin for port ring_out_frame (output) of the netlist tsp_quadrant.v" \
		"missing view $(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant_ff.spef" \
		"$(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant.lef differs from its entry in $(VIEWS_FAULTS)/MANIFEST" \
		"tsp_quadrant_power.v: 1 supply pins off their supply port" \
		"tsp_quadrant_func_ss.sdc: worst hold slack is" \
		'tsp_quadrant_shift_tt.sdc: invalid command name "source"' \
		> $(VIEWS_FAULTS).expected
	@# A session that cannot run, as at ff without parasitics, leaves no result, and the check reports it.
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
		LEVEL=tsp_quadrant VIEWS=$(VIEWS_FAULTS) CORNER=$$corner KIND=handoff \
			SDC=$(VIEWS_FAULTS)/tsp_quadrant/tsp_quadrant_$${mode}_$$corner.sdc \
			OUTPUT=$(VIEWS_FAULTS)/slack/tsp_quadrant_$${mode}_$$corner.handoff \
			$(STA_RUN) scripts/handoff_slack.tcl > $(VIEWS_FAULTS)/slack/tsp_quadrant_$${mode}_$$corner.handoff.log 2>&1 || true; \
	done; done
	$(call expect_failure,LEVEL=tsp_quadrant VIEWS=$(VIEWS_FAULTS) SLACK_PROJECT=$(VIEWS_SLACK) \
		SLACK_HANDOFF=$(VIEWS_FAULTS)/slack $(STA_RUN) scripts/check_views.tcl,$(VIEWS_FAULTS).log,hand-off views,$(VIEWS_FAULTS).expected)

# GATE-LEVEL RING RESET
# The top's testbench runs its ring reset test with the partition's synthesized or routed netlist in place of
# the partition's RTL in all four instances, in the four-state simulator, beside sign-off's two-state run of the
# same test. A run passes only on the bench's own BENCH PASS line, with no BENCH ERROR before it.
GATE_DIR := $(CHECKS_DIR)/gate
GATE_LOGS := $(CHECKS_DIR)/logs/gate
GATE_BENCH_PACKAGES := views/link_serializer_pkg.sv tb/models/sram_model_pkg.sv tb/tsp_bench_pkg.sv
GATE_BENCH_MODELS := views/link_serializer_model.sv $(wildcard tb/models/sky130_sram_*.sv)
GATE_BENCH_RTL := $(filter-out rtl/tsp_quadrant.sv,$(RTL))
GATE_BENCH_TOP := tb/groundsel_tsp_tb.sv
GATE_BENCH_INPUTS := $(GATE_BENCH_PACKAGES) $(GATE_BENCH_MODELS) $(GATE_BENCH_RTL) $(GATE_BENCH_TOP) tb/groundsel_tsp_tests.svh

define gate_ring_reset
( test -s $(2) || { echo "FAIL: no partition netlist $(2)"; exit 1; }; \
mkdir -p $(1); \
$(call gate_bench,$(1),$(GATE_BENCH_PACKAGES) $(GATE_BENCH_MODELS) $(GATE_BENCH_RTL) $(2) $(GATE_BENCH_TOP),tb,groundsel_tsp_tb,+test=ring_reset) \
	> $(1)/bench.log 2>&1; \
status=$$?; \
grep -E '^(NOTE|FIGURE|BENCH)' $(1)/bench.log; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1)/bench.log && ! grep -q '^BENCH ERROR' $(1)/bench.log; then \
	echo "PASS: ring_reset with the partition netlist $(2)"; \
else \
	echo "FAIL: ring_reset with the partition netlist $(2) (simulator exit $$status), see $(1)/bench.log"; \
	exit 1; \
fi )
endef

CHECK_LOGS_gate-ring-reset := $(GATE_LOGS)/ring_reset_synth.log $(GATE_LOGS)/ring_reset_final.log

gate-ring-reset: $(CHECK_LOGS_gate-ring-reset)

$(GATE_LOGS)/ring_reset_synth.log: $(BUILD)/tsp_quadrant/synth/tsp_quadrant.v $(GATE_BENCH_INPUTS) | $(TOOLS_DEFINED)
	$(call check_run,$(call gate_ring_reset,$(GATE_DIR)/synth,$<),$@,gate-level ring reset of the synthesized partition)

# The routed netlist is written together with the final database.
$(GATE_LOGS)/ring_reset_final.log: $(BUILD)/tsp_quadrant/final.odb $(GATE_BENCH_INPUTS) | $(TOOLS_DEFINED)
	$(call check_run,$(call gate_ring_reset,$(GATE_DIR)/final,$(BUILD)/tsp_quadrant/final.v),$@,gate-level ring reset of the routed partition)

# The copy of the synthesized partition has the data inputs of u_core_reset's test-mode multiplexer exchanged, so
# in functional mode the core reset ends with rst_n instead of two clock edges later.
gate-ring-reset-faults: $(BUILD)/tsp_quadrant/synth/tsp_quadrant.v $(GATE_BENCH_INPUTS) scripts/plant_netlist_fault.py \
		| $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)/gate
	python3 scripts/plant_netlist_fault.py $< $(FAULTS_DIR)/gate/tsp_quadrant.v --swap-mux-inputs test_mode 'u_core_reset.stages[1]'
	@printf '%s\n' 'sample ready rose before the reset synchronizer released it' 'BENCH FAIL' > $(FAULTS_DIR)/gate/ring_reset.expected
	$(call expect_failure,$(call gate_ring_reset,$(FAULTS_DIR)/gate/run,$(FAULTS_DIR)/gate/tsp_quadrant.v),$(FAULTS_DIR)/gate/ring_reset.log,gate-level ring reset,$(FAULTS_DIR)/gate/ring_reset.expected)

# WORKLOAD POWER BY GROUP
# Both levels' sign-off power tables are summed into the top's clock tree, registers and other cells, each
# SRAM and the four partitions. The serializer's power is the link team's and is left out of the total.
POWER_LIMIT_MW := 65
power_groups = python3 scripts/power_groups.py --top $(1) --top-netlist $(BUILD)/groundsel_tsp/final.v \
	--partition $(2) --partition-netlist $(BUILD)/tsp_quadrant/final.v \
	$(foreach sram,$(SRAMS),--sram $(sram)) --ignore link_serializer --clock clk --clock ring_clk --srams 6 \
	--limit $(POWER_LIMIT_MW)

CHECK_LOGS_power-groups := $(LOGS_AT)/power_groups.log

power-groups: $(CHECK_LOGS_power-groups)

$(LOGS_AT)/power_groups.log: $(WORKLOAD_POWER_tsp_quadrant) $(WORKLOAD_POWER_groundsel_tsp) scripts/power_groups.py \
		$(BUILD)/tsp_quadrant/final.v $(BUILD)/groundsel_tsp/final.v
	$(call check_run,$(call power_groups,$(WORKLOAD_POWER_groundsel_tsp),$(WORKLOAD_POWER_tsp_quadrant)),$@,workload power)

# A top table cut short in its last line, and a partition table that is missing, must each stop the sum.
power-groups-faults: $(WORKLOAD_POWER_tsp_quadrant) $(WORKLOAD_POWER_groundsel_tsp) scripts/power_groups.py \
		$(BUILD)/tsp_quadrant/final.v $(BUILD)/groundsel_tsp/final.v
	@mkdir -p $(FAULTS_DIR)/power
	head -c -20 $(WORKLOAD_POWER_groundsel_tsp) > $(FAULTS_DIR)/power/cut.tsv
	@printf '%s\n' 'cut short' > $(FAULTS_DIR)/power/cut.expected
	$(call expect_failure,$(call power_groups,$(FAULTS_DIR)/power/cut.tsv,$(WORKLOAD_POWER_tsp_quadrant)),$(FAULTS_DIR)/power/cut.log,workload power,$(FAULTS_DIR)/power/cut.expected)
	@printf '%s\n' 'cannot read the power table' > $(FAULTS_DIR)/power/missing.expected
	$(call expect_failure,$(call power_groups,$(WORKLOAD_POWER_groundsel_tsp),$(FAULTS_DIR)/power/missing.tsv),$(FAULTS_DIR)/power/missing.log,workload power,$(FAULTS_DIR)/power/missing.expected)

# SRAM CLOCK GATES
# The proof reads the wrappers' RTL with the SRAM macros and the gate cell as black boxes, and observes each
# port's enable at its clock_gate instance.
SRAM_GATES_RTL := rtl/clock_gate.sv rtl/event_sram.sv rtl/coef_sram.sv
SRAM_GATES_FAULTS := $(FAULTS_DIR)/sram_gates
sram_gates = python3 scripts/sram_gates.py --work $(1) $(2) scripts/sram_gates.sv

CHECK_LOGS_sram-gates := $(CHECKS_DIR)/logs/sram_gates.log

sram-gates: $(CHECK_LOGS_sram-gates)

$(CHECKS_DIR)/logs/sram_gates.log: $(SRAM_GATES_RTL) scripts/sram_gates.sv scripts/sram_gates.py
	$(call check_run,$(call sram_gates,$(CHECKS_DIR)/sram_gates,$(SRAM_GATES_RTL)),$@,SRAM clock gate proof)

# The copies have the event write port's enable cut to its select, coef port 1 without its reset term, and
# coef port 0 enabled in every cycle.
sram-gates-faults: $(SRAM_GATES_RTL) scripts/sram_gates.sv scripts/sram_gates.py
	rm -rf $(SRAM_GATES_FAULTS)
	mkdir -p $(SRAM_GATES_FAULTS)/closing $(SRAM_GATES_FAULTS)/reset $(SRAM_GATES_FAULTS)/power
	sed 's/(write_select || write_closing)/(write_select)/' rtl/event_sram.sv > $(SRAM_GATES_FAULTS)/closing/event_sram.sv
	@printf '%s\n' 'FAIL: event_sram port 0 (write_select) closing_cycle' \
		'FAIL: event_sram port 0 (write_select) reset_cycle' > $(SRAM_GATES_FAULTS)/closing.expected
	$(call expect_failure,$(call sram_gates,$(SRAM_GATES_FAULTS)/closing,rtl/clock_gate.sv \
		$(SRAM_GATES_FAULTS)/closing/event_sram.sv rtl/coef_sram.sv),$(SRAM_GATES_FAULTS)/closing.log,SRAM clock gate proof,$(SRAM_GATES_FAULTS)/closing.expected)
	sed "s/port1_closing <= 1'b1;/port1_closing <= 1'b0;/" rtl/coef_sram.sv > $(SRAM_GATES_FAULTS)/reset/coef_sram.sv
	@printf '%s\n' 'FAIL: coef_sram port 1 (port1_select) reset_cycle' > $(SRAM_GATES_FAULTS)/reset.expected
	$(call expect_failure,$(call sram_gates,$(SRAM_GATES_FAULTS)/reset,rtl/clock_gate.sv rtl/event_sram.sv \
		$(SRAM_GATES_FAULTS)/reset/coef_sram.sv),$(SRAM_GATES_FAULTS)/reset.log,SRAM clock gate proof,$(SRAM_GATES_FAULTS)/reset.expected)
	sed "s/(port0_select || port0_closing)/(1'b1)/" rtl/coef_sram.sv > $(SRAM_GATES_FAULTS)/power/coef_sram.sv
	@printf '%s\n' 'FAIL: coef_sram port 0 (port0_select) idle_cycle' > $(SRAM_GATES_FAULTS)/power.expected
	$(call expect_failure,$(call sram_gates,$(SRAM_GATES_FAULTS)/power,rtl/clock_gate.sv rtl/event_sram.sv \
		$(SRAM_GATES_FAULTS)/power/coef_sram.sv),$(SRAM_GATES_FAULTS)/power.log,SRAM clock gate proof,$(SRAM_GATES_FAULTS)/power.expected)

# SIGN-OFF SUMMARY
# One verdict for both levels' sign-off runs and every project check, from their reports and logs as they stand.
# A failure that a row of the pending list covers is named as pending, and still fails the summary.
SUMMARY_LOGS = $(foreach check,$(PROJECT_CHECKS),$(CHECK_LOGS_$(check)))
SUMMARY_REPORTS = $(foreach level,$(LEVELS),$(SIGNOFF_DIR)/$(level)/report.json)
SUMMARY_FAULTS := $(FAULTS_DIR)/summary
PENDING_LISTS := signoff/pending $(wildcard tb/pending)

# Reports and logs that make signoff removes before it starts, with the partition's clock tree results, which
# carry its logs.
SUMMARY_STALE = $(SUMMARY_REPORTS) $(SUMMARY_LOGS) $(addsuffix .part,$(SUMMARY_LOGS)) \
	$(foreach corner,ss ff,$(CLOCK_DIR)/tsp_quadrant_$(corner).result)

# Project rows of the pending list, each with a log and the FAIL lines in it that the row covers
pending_covers = $(foreach corner,ss ff,--covers top_clock_estimate \
	$(patsubst $(CHECKS_DIR)/%,$(1)/%,$(CLOCK_FIRST_LOGS))/clock_tree_$(corner).log \
	'^FAIL: depth [0-9]+ of the tree comes out') \
	--covers workload_power $(patsubst $(CHECKS_DIR)/%,$(1)/%,$(CHECK_LOGS_power-groups)) \
	'^FAIL: [0-9.]+ mW is over the limit of' \
	--covers top_equivalence $(patsubst $(CHECKS_DIR)/%,$(1)/%,$(filter %_groundsel_tsp.log,$(CHECK_LOGS_equivalence))) \
	'^FAIL: groundsel_tsp [a-z0-9_]+ netlist against the RTL undecided'

# Sign-off reports under $(1), and check logs under $(2) in place of $(CHECKS_DIR)
signoff_summary = python3 scripts/signoff_summary.py $(addprefix --pending ,$(PENDING_LISTS)) \
	$(foreach level,$(LEVELS),--signoff $(level) $(1)/$(level)/report.json) \
	$(foreach check,$(PROJECT_CHECKS),$(foreach log,$(CHECK_LOGS_$(check)),--check $(check) $(patsubst $(CHECKS_DIR)/%,$(2)/%,$(log)))) \
	$(call pending_covers,$(2)) --notes '$(TOOL_NOTES)'

.PHONY: signoff-summary signoff-summary-faults
signoff-summary:
	@mkdir -p $(SIGNOFF_DIR)
	@$(call signoff_summary,$(SIGNOFF_DIR),$(CHECKS_DIR)) | tee $(SIGNOFF_DIR)/summary.txt

# The copy has the keep-out log without its verdict, no functional flat timing log, and the partition's sign-off
# report cut short.
signoff-summary-faults: scripts/signoff_summary.py
	rm -rf $(SUMMARY_FAULTS)
	mkdir -p $(SUMMARY_FAULTS)/checks $(addprefix $(SUMMARY_FAULTS)/signoff/,$(LEVELS))
	for log in $(SUMMARY_LOGS); do for file in $$log $$log.part; do \
		if [ -e $$file ]; then \
			mkdir -p $(SUMMARY_FAULTS)/checks/$$(dirname $${file#$(CHECKS_DIR)/}); \
			cp $$file $(SUMMARY_FAULTS)/checks/$${file#$(CHECKS_DIR)/}; \
		fi; \
	done; done
	$(foreach level,$(LEVELS),cp $(SIGNOFF_DIR)/$(level)/report.json $(SUMMARY_FAULTS)/signoff/$(level)/;)
	grep -v '^PASS' $(LOGS_AT)/keepout.log > $(SUMMARY_FAULTS)/checks/$(patsubst $(CHECKS_DIR)/%,%,$(LOGS_AT))/keepout.log
	rm -f $(SUMMARY_FAULTS)/checks/$(patsubst $(CHECKS_DIR)/%,%,$(LOGS_AT))/flat_timing_func.log*
	head -c 200 $(SIGNOFF_DIR)/tsp_quadrant/report.json > $(SUMMARY_FAULTS)/signoff/tsp_quadrant/report.json
	@printf '%s\n' 'keepout.log: does not end in a verdict' 'flat_timing_func.log: no log' \
		'tsp_quadrant/report.json: the sign-off report holds no verdict' > $(SUMMARY_FAULTS).expected
	$(call expect_failure,$(call signoff_summary,$(SUMMARY_FAULTS)/signoff,$(SUMMARY_FAULTS)/checks),$(SUMMARY_FAULTS).log,sign-off summary,$(SUMMARY_FAULTS).expected)
