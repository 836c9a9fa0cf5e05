# CLOCK GATE ENABLES
# Every clock gate's enable is timed against the gate's own clock pin, setup at ss and hold at ff, on the
# level's database with its extracted parasitics. The top reads the partition's timing views.
.PHONY: gate-enables gate-enables-faults gate-activity gate-activity-faults

GATE_VIEWS_tsp_quadrant :=
GATE_VIEWS_groundsel_tsp := $(BUILD)/tsp_quadrant/abstract/tsp_quadrant_ss.lib $(BUILD)/tsp_quadrant/abstract/tsp_quadrant_ff.lib
gate_partition_view = $(if $(GATE_VIEWS_$(1)),PARTITION_VIEW=$(BUILD)/tsp_quadrant/abstract/tsp_quadrant)

CHECK_LOGS_gate-enables := $(LOGS_AT)/gate_enables_tsp_quadrant.log $(LOGS_AT)/gate_enables_groundsel_tsp.log

gate-enables: $(CHECK_LOGS_gate-enables)

define gate_enables_rule
$(LOGS_AT)/gate_enables_$(1).log: $(BUILD)/$(1)/$(CHECK_STAGE).odb $(CHECKS_DIR)/$(1)/$(CHECK_STAGE)_ss.spef \
		$(CHECKS_DIR)/$(1)/$(CHECK_STAGE)_ff.spef $(CHECKS_DIR)/$(1)/$(CHECK_STAGE).v $(GATE_VIEWS_$(1)) scripts/gate_enables.tcl \
		scripts/clock_gates.tcl flow/clock.tcl $(CHECK_SCRIPTS) constraints/$(1)_func.sdc | $(TOOLS_DEFINED)
	$$(call check_run,DATABASE=$$< PARASITICS=$(CHECKS_DIR)/$(1)/$(CHECK_STAGE) NETLIST=$(CHECKS_DIR)/$(1)/$(CHECK_STAGE).v \
		$(call gate_partition_view,$(1)) REPORT=$(LOGS_AT)/gate_enables_$(1).rpt \
		$$(STA_RUN) scripts/gate_enables.tcl,$$@,clock gate enables of $(1))
endef

$(foreach level,$(LEVELS),$(eval $(call gate_enables_rule,$(level))))

# The copy of the partition has twelve delay cells before the enable of one gate and the enable of another
# left open. Its constraints cut the enable of a third gate by a false path, and its netlist holds one
# clock gate more than the database.
GATE_FAULTS := $(FAULTS_DIR)/gate_enables

gate-enables-faults: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb $(PARTITION_AT).v scripts/plant_faults.tcl \
		scripts/gate_enables.tcl scripts/clock_gates.tcl constraints/tsp_quadrant_func.sdc | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	FAULT=gate_enable DATABASE=$< OUTPUT=$(GATE_FAULTS).odb $(PNR_RUN) scripts/plant_faults.tcl > $(GATE_FAULTS)_plant.log 2>&1
	DATABASE=$(GATE_FAULTS).odb OUTPUT=$(GATE_FAULTS) $(PNR_RUN) scripts/write_parasitics.tcl > $(GATE_FAULTS)_parasitics.log 2>&1
	cp constraints/tsp_quadrant_func.sdc $(GATE_FAULTS).sdc
	echo 'set_false_path -to [get_pins {u_regs.u_active_gate.u_cell/GATE}]' >> $(GATE_FAULTS).sdc
	sed 's/^endmodule/ sky130_fd_sc_hd__dlclkp_1 planted_gate ();\nendmodule/' $(PARTITION_AT).v > $(GATE_FAULTS).v
	cp $(GATE_FAULTS).odb.expected $(GATE_FAULTS).expected
	@printf '%s\n' 'u_regs.u_active_gate.u_cell/GATE is unconstrained for setup at ss' \
		'in the netlist $(GATE_FAULTS).v' >> $(GATE_FAULTS).expected
	$(call expect_failure,DATABASE=$(GATE_FAULTS).odb PARASITICS=$(GATE_FAULTS) SDC=$(GATE_FAULTS).sdc NETLIST=$(GATE_FAULTS).v \
		REPORT=$(GATE_FAULTS).rpt $(STA_RUN) scripts/gate_enables.tcl,$(GATE_FAULTS).log,clock gate enables,$(GATE_FAULTS).expected)

# CLOCK GATE ACTIVITY
# The share of clock edges that each gate passes on the workload, from the pin activity that each level's
# sign-off power run used. A report with no limit, which fails only where the activity is incomplete.
GATE_ACTIVITY_tsp_quadrant := $(SIGNOFF_DIR)/tsp_quadrant/activity/activity.tcl
GATE_ACTIVITY_groundsel_tsp := $(SIGNOFF_DIR)/groundsel_tsp/activity/activity.tcl

CHECK_LOGS_gate-activity := $(LOGS_AT)/gate_activity_tsp_quadrant.log $(LOGS_AT)/gate_activity_groundsel_tsp.log

gate-activity: $(CHECK_LOGS_gate-activity)

$(LOGS_AT)/gate_activity_%.log: $(BUILD)/%/$(CHECK_STAGE).odb $(SIGNOFF_DIR)/%/activity/activity.tcl scripts/gate_activity.tcl \
		scripts/clock_gates.tcl flow/clock.tcl $(CHECK_SCRIPTS) | $(TOOLS_DEFINED)
	$(call check_run,DATABASE=$< ACTIVITY=$(GATE_ACTIVITY_$*) REPORT=$(LOGS_AT)/gate_activity_$*.rpt \
		$(PNR_RUN) scripts/gate_activity.tcl,$@,clock gate activity of $*)

# The copy of the partition's activity has the output of one gate left out and one line cut short.
GATE_ACTIVITY_FAULTS := $(FAULTS_DIR)/gate_activity

gate-activity-faults: $(BUILD)/tsp_quadrant/$(CHECK_STAGE).odb $(GATE_ACTIVITY_tsp_quadrant) scripts/gate_activity.tcl \
		scripts/clock_gates.tcl | $(TOOLS_DEFINED)
	@mkdir -p $(FAULTS_DIR)
	sed -e '/^set "::so::activity(u_regs\.u_threshold_gate\.u_cell\.GCLK)"/d' -e '100s/ [^ ]*}$$//' \
		$(GATE_ACTIVITY_tsp_quadrant) > $(GATE_ACTIVITY_FAULTS).tcl
	@printf '%s\n' 'no activity at u_regs.u_threshold_gate.u_cell/GCLK' 'that hold no pin activity: 100' \
		> $(GATE_ACTIVITY_FAULTS).expected
	$(call expect_failure,DATABASE=$< ACTIVITY=$(GATE_ACTIVITY_FAULTS).tcl REPORT=$(GATE_ACTIVITY_FAULTS).rpt \
		$(PNR_RUN) scripts/gate_activity.tcl,$(GATE_ACTIVITY_FAULTS).log,clock gate activity,$(GATE_ACTIVITY_FAULTS).expected)
