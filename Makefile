SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# No file is intermediate, so none is deleted. .SECONDARY without prerequisites would make every file
# intermediate, and make then redoes each stage whose content digest it first met through a missing target
# (a new ECO, say), with every prerequisite older.
ifeq ($(filter notintermediate,$(.FEATURES)),)
$(error GNU make 4.4 or newer is needed, for .NOTINTERMEDIATE)
endif
.NOTINTERMEDIATE:

-include tools/tools.mk

BUILD := build
THREADS ?= 4
LEVELS := tsp_quadrant groundsel_tsp
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

RTL := $(sort $(wildcard rtl/*.sv))
NPC_PADDING := $(BUILD)/npc_padding.tcl
TOOL_HOOKS := $(wildcard tools/hooks/*.tcl)
FLOW_COMMON := flow/common.tcl flow/die.tcl flow/scan.tcl flow/spares.tcl views/link_serializer.lef $(NPC_PADDING)
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef $(BUILD)/views/$(sram)_TT_1p8V_25C.lib)
SERIALIZER_LIBS := $(foreach corner,$(CORNERS),views/link_serializer_$(corner).lib)
VIEW_CORNERS := ss tt ff
MODES := func shift
HANDOFF := $(BUILD)/handoff
views_of = $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)
QUADRANT_VIEWS := $(call views_of,tsp_quadrant)

# The partition's views come from its routed database once it exists, or once a goal needs the top's clock
# tree, which is built against the partition's measured insertion, or the hand-off. Before that they come from
# its placement.
ROUTED_VIEW_GOALS := all handoff views-tsp_quadrant $(addprefix handoff-,$(LEVELS)) \
	signoff signoff-tsp_quadrant signoff-groundsel_tsp checks project-checks checks-faults \
	check-views check-views-faults \
	$(foreach stage,cts route final gds views check-routed,$(stage)-groundsel_tsp)
ifneq ($(or $(wildcard $(BUILD)/tsp_quadrant/final.odb),$(filter $(ROUTED_VIEW_GOALS),$(or $(MAKECMDGOALS),all))),)
VIEW_LAYOUT_tsp_quadrant := $(BUILD)/tsp_quadrant/final.odb
else
VIEW_LAYOUT_tsp_quadrant := $(BUILD)/tsp_quadrant/2_place.odb
endif
VIEW_LAYOUT_groundsel_tsp := $(BUILD)/groundsel_tsp/final.odb

.PHONY: all views check check-faults check-routed clean handoff metrics tools-defined

all: handoff

# Stages wait for a file that the tools check writes once.
TOOLS_DEFINED := $(BUILD)/tools.defined

tools-defined: $(TOOLS_DEFINED)

$(TOOLS_DEFINED):
	@test -n "$(SYNTH_RUN)" -a -n "$(PNR_RUN)" || \
		{ echo "ERROR: SYNTH_RUN or PNR_RUN is not set, so tools/tools.mk is missing or incomplete" >&2; exit 1; }
	@mkdir -p $(@D)
	@touch $@

# RUN-TIME SRAM VIEWS
# The kit's LEFs carry no antenna gate area, so nets into them can break the antenna rule unseen, and its
# Liberty limits address and mask slew to 0.04 ns, which no cell meets, and gives the other inputs no limit
# that repair reads. The copies give every input pin a gate area and the plan's slew limit of 0.5 ns, so the
# layout holds every SRAM input to it.
views: $(SRAM_VIEWS)

# The copies are remade when the Makefile changes, since their recipes live here. Stages read their
# content, so an unchanged copy redoes nothing.
$(BUILD)/views/%.lef: $(SRAM_KIT)/lef/%.lef Makefile
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(BUILD)/views/%.lib: $(SRAM_KIT)/lib/%.lib Makefile
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@

# PADDED MASTERS
# The masters padded against npc.2 are found in the kit's cell layouts.
$(NPC_PADDING): flow/npc_padding.py $(CELL_KIT)/gds/sky130_fd_sc_hd.gds
	@mkdir -p $(@D)
	$(PYTHON) $^ $@

# CONTENT STAMPS
# A stage depends on the digests of its inputs, and a digest file is rewritten only when the content changes,
# so a stage is redone when what it reads changes, not when a file is merely touched.
content = $(patsubst %,$(BUILD)/content/%.sha256,$(1))

$(BUILD)/content/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# SYNTHESIS AND LAYOUT BY LEVEL
# Every layout stage runs in a fresh session from the database of the stage before, and reads the views of the
# macros again, so each is redone when one of them changes.
SYNTH_LIBS_tsp_quadrant :=
SYNTH_LIBS_groundsel_tsp := $(filter %.lib,$(SRAM_VIEWS)) views/link_serializer_ss_100C_1v60.lib
BLACKBOXES_tsp_quadrant :=
BLACKBOXES_groundsel_tsp := tsp_quadrant link_serializer
INPUTS_tsp_quadrant :=
INPUTS_groundsel_tsp := $(SRAM_VIEWS) $(SERIALIZER_LIBS) $(QUADRANT_VIEWS)
SDC_tsp_quadrant ?= constraints/tsp_quadrant_func.sdc
SDC_groundsel_tsp ?= constraints/groundsel_tsp_func.sdc
SHIFT_SDC_tsp_quadrant ?= constraints/tsp_quadrant_shift.sdc
SHIFT_SDC_groundsel_tsp ?= constraints/groundsel_tsp_shift.sdc

# The top's tree reaches each partition's clock pin earlier by the insertion that the partition's routed views
# state, and its GDS takes in the partition's.
TREE_INPUTS_tsp_quadrant :=
TREE_INPUTS_groundsel_tsp := $(QUADRANT_VIEWS) $(BUILD)/tsp_quadrant/final.odb
LEFS_tsp_quadrant :=
LEFS_groundsel_tsp := $(filter %.lef,$(SRAM_VIEWS)) views/link_serializer.lef $(BUILD)/tsp_quadrant/abstract/tsp_quadrant.lef
GDS_INPUTS_tsp_quadrant :=
GDS_INPUTS_groundsel_tsp := $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds) $(BUILD)/tsp_quadrant/final.gds
PYTHON ?= $(or $(PYTHON_EXE),python3)

# The top's chains are balanced against the lengths of the partition's chains, which its place stage writes.
PLACE_INPUTS_tsp_quadrant :=
PLACE_INPUTS_groundsel_tsp := $(BUILD)/tsp_quadrant/scan_chains.txt

# RELEASED LAYOUT
# Both levels are released as the routed layouts of release 2.0, with a metal-only fix on the top. The base
# is rebuilt from that release's commit, with its own RTL, flow and settings, in a tree of its own under
# build/base, at the thread count of its release run. TOP_FIX names the fix, eco/groundsel_tsp/TOP_FIX.tcl,
# and final.odb of the top is the patched layout. The stages of both levels up to the clock ECO stage are
# the base's. TOP_BASE= builds both levels from the present RTL and flow on all layers instead, as
# continuous integration does.
TOP_BASE ?= be9812926d3fdd91fe68fdeed0162040eb443773
TOP_FIX := slot_release
BASE_THREADS := 4
BASE_TREE := $(BUILD)/base/source
BASE_LEVELS := $(if $(TOP_BASE),$(LEVELS))
FINAL_FROM_tsp_quadrant := $(BUILD)/tsp_quadrant/4_eco.odb
FINAL_FROM_groundsel_tsp := $(if $(TOP_BASE),$(BUILD)/groundsel_tsp/eco/$(TOP_FIX).odb,$(BUILD)/groundsel_tsp/4_eco.odb)
ECO_START_groundsel_tsp_$(TOP_FIX) := $(if $(TOP_BASE),$(BASE_TREE)/build/groundsel_tsp/final.odb)

ifneq ($(TOP_BASE),)
$(BUILD)/base/commit: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_BASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_TREE)/build/groundsel_tsp/final.odb: $(BUILD)/base/commit
	@git cat-file -e $(TOP_BASE)^{commit} 2>/dev/null || \
		{ echo "ERROR: the base commit $(TOP_BASE) is not in this clone's history" >&2; exit 1; }
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)
	git archive $(TOP_BASE) | tar -x -C $(BASE_TREE)
	$(MAKE) -C $(BASE_TREE) BUILD=build THREADS=$(BASE_THREADS) PNR_THREADS=$(BASE_THREADS) \
		SIM_THREADS=$(BASE_THREADS) final-groundsel_tsp
	sha256sum $(foreach level,$(LEVELS),$(BASE_TREE)/build/$(level)/final.def) | tee $(BUILD)/base/checksums

# Each stage database, with the stage's reports, is the base's.
$(foreach level,$(BASE_LEVELS),$(foreach stage,1_floorplan 2_place 3_cts 4_route 4_eco,$(eval \
$(BUILD)/$(level)/$(stage).odb: $(BASE_TREE)/build/groundsel_tsp/final.odb ; \
	@mkdir -p $$(@D)/logs $$(@D)/reports && cp $(BASE_TREE)/build/$(level)/$(stage).odb $$@ && \
	cp -r $(BASE_TREE)/build/$(level)/reports/. $$(@D)/reports/)))

$(BUILD)/tsp_quadrant/scan_chains.txt: $(BUILD)/tsp_quadrant/2_place.odb
	cp $(BASE_TREE)/build/tsp_quadrant/scan_chains.txt $@

# The route stage's clock estimates come with its reports.
$(BUILD)/groundsel_tsp/reports/4_clock_estimate_func_%.txt: $(BUILD)/groundsel_tsp/4_route.odb
	@test -s $@
else
$(BUILD)/tsp_quadrant/scan_chains.txt: $(BUILD)/tsp_quadrant/2_place.odb
	@test -s $@
endif

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) views-$(1)
.PHONY: handoff-$(1) check-$(1) check-faults-$(1) check-routed-$(1) check-faults-routed-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/2_place.odb
cts-$(1): $(BUILD)/$(1)/3_cts.odb
route-$(1): $(BUILD)/$(1)/4_route.odb
eco-$(1): $(BUILD)/$(1)/4_eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
views-$(1): $(call views_of,$(1))
check-$(1): $(BUILD)/$(1)/logs/check.log
check-routed-$(1): $(BUILD)/$(1)/logs/check_routed.log

$(BUILD)/$(1)/synth/$(1).v: $(call content,$(RTL) $(SDC_$(1)) tools/synth.tcl $(SYNTH_LIBS_$(1))) | $(TOOLS_DEFINED)
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_DIR=$$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIB=$(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	SYNTH_MACRO_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef SYNTH_CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_$(1)) SYNTH_RESETS="rst_n ring_rst_n" \
	$$(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $$(@D)/synth.log

ifeq ($(filter $(1),$(BASE_LEVELS)),)
$(BUILD)/$(1)/1_floorplan.odb: $(call content,$(BUILD)/$(1)/synth/$(1).v flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl $(FLOW_COMMON) $(INPUTS_$(1))) | $(TOOLS_DEFINED)
	@mkdir -p $$(@D)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD) $$(PNR_RUN) flow/$(1)/floorplan.tcl 2>&1 | tee $$(@D)/logs/1_floorplan.log

$(BUILD)/$(1)/2_place.odb: $(call content,$(BUILD)/$(1)/1_floorplan.odb flow/place.tcl flow/$(1)/settings.tcl $(SDC_$(1)) $(FLOW_COMMON) $(INPUTS_$(1)) $(PLACE_INPUTS_$(1))) | $(TOOLS_DEFINED)
	@mkdir -p $$(@D)/logs $$(@D)/reports
	LEVEL=$(1) BUILD_DIR=$(BUILD) FUNC_SDC=$(SDC_$(1)) \
	$$(PNR_RUN) flow/place.tcl 2>&1 | tee $$(@D)/logs/2_place.log

# The stages after placement time both modes, as sign-off does.
$(BUILD)/$(1)/3_cts.odb: $(call content,$(BUILD)/$(1)/2_place.odb flow/cts.tcl flow/clock.tcl $(TOOL_HOOKS) flow/$(1)/settings.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_COMMON) $(TREE_INPUTS_$(1)) $(INPUTS_$(1))) | $(TOOLS_DEFINED)
	LEVEL=$(1) BUILD_DIR=$(BUILD) FUNC_SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	$$(PNR_RUN) flow/cts.tcl 2>&1 | tee $$(@D)/logs/3_cts.log

$(BUILD)/$(1)/4_route.odb: $(call content,$(BUILD)/$(1)/3_cts.odb flow/route.tcl $(TOOL_HOOKS) flow/$(1)/settings.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_COMMON) $(INPUTS_$(1))) | $(TOOLS_DEFINED)
	LEVEL=$(1) BUILD_DIR=$(BUILD) FUNC_SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	$$(PNR_RUN) flow/route.tcl 2>&1 | tee $$(@D)/logs/4_route.log

# Clock slews are judged on the extracted routes, and the few buffers that miss are mended in place.
$(BUILD)/$(1)/4_eco.odb: $(call content,$(BUILD)/$(1)/4_route.odb flow/eco.tcl flow/clock.tcl flow/$(1)/settings.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_COMMON) $(INPUTS_$(1))) | $(TOOLS_DEFINED)
	LEVEL=$(1) BUILD_DIR=$(BUILD) FUNC_SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	$$(PNR_RUN) flow/eco.tcl 2>&1 | tee $$(@D)/logs/4_eco.log

endif

$(BUILD)/$(1)/final.odb: $(call content,$(FINAL_FROM_$(1)) flow/final.tcl flow/clock.tcl flow/$(1)/settings.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_COMMON) $(INPUTS_$(1))) | $(TOOLS_DEFINED)
	@mkdir -p $$(@D)/logs $$(@D)/reports
	LEVEL=$(1) BUILD_DIR=$(BUILD) FUNC_SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) DATABASE=$(FINAL_FROM_$(1)) \
	$$(PNR_RUN) flow/final.tcl 2>&1 | tee $$(@D)/logs/5_final.log

$(BUILD)/$(1)/final.gds: $(call content,$(BUILD)/$(1)/final.odb flow/gds.py $(GDS_INPUTS_$(1)))
	$(PYTHON) flow/gds.py --def $(BUILD)/$(1)/final.def --top $(1) --lyt $(PLATFORM)/sky130hd.lyt \
		--lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(LEFS_$(1)) \
		--gds $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(GDS_INPUTS_$(1)) \
		--output $$@ 2>&1 | tee $$(@D)/logs/6_gds.log

$(BUILD)/$(1)/abstract/$(1).lef: $(call content,$(VIEW_LAYOUT_$(1)) flow/abstract_lef.tcl flow/common.tcl flow/$(1)/settings.tcl) | $(TOOLS_DEFINED)
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD) DATABASE=$(VIEW_LAYOUT_$(1)) $$(PNR_RUN) flow/abstract_lef.tcl 2>&1 | tee $$(@D)/lef.log

$(BUILD)/$(1)/logs/check.log: $(BUILD)/$(1)/2_place.odb flow/check_floorplan.tcl flow/$(1)/settings.tcl $(FLOW_COMMON) | $(TOOLS_DEFINED)
	LEVEL=$(1) BUILD_DIR=$(BUILD) DATABASE=$$< $$(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $$@.part
	mv $$@.part $$@

$(BUILD)/$(1)/logs/check_routed.log: $(BUILD)/$(1)/final.odb flow/check_floorplan.tcl flow/$(1)/settings.tcl $(FLOW_COMMON) | $(TOOLS_DEFINED)
	LEVEL=$(1) BUILD_DIR=$(BUILD) DATABASE=$$< $$(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $$@.part
	mv $$@.part $$@

check-faults-$(1): $(BUILD)/$(1)/2_place.odb flow/break_floorplan.tcl flow/check_floorplan.tcl | $(TOOLS_DEFINED)
	$$(call plant_faults,$(1),$$<)

check-faults-routed-$(1): $(BUILD)/$(1)/final.odb flow/break_floorplan.tcl flow/check_floorplan.tcl | $(TOOLS_DEFINED)
	$$(call plant_faults,$(1),$$<)
endef

# The check must fail on a copy of a database with one planted fault of each kind, and name each.
define plant_faults
LEVEL=$(1) BUILD_DIR=$(BUILD) DATABASE=$(2) OUTPUT=$(BUILD)/$(1)/faults.odb \
	$(PNR_RUN) flow/break_floorplan.tcl > $(BUILD)/$(1)/logs/faults.log 2>&1
! LEVEL=$(1) BUILD_DIR=$(BUILD) DATABASE=$(BUILD)/$(1)/faults.odb \
	$(PNR_RUN) flow/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_faults.log 2>&1
while read -r message; do \
	grep -qF -- "$$message" $(BUILD)/$(1)/logs/check_faults.log || \
		{ echo "ERROR: the check missed: $$message" >&2; exit 1; }; \
done < $(BUILD)/$(1)/faults.odb.expected
grep -E '^(FAIL|ERROR)' $(BUILD)/$(1)/logs/check_faults.log
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
# METAL-ONLY ECO
# A fix after the base layers are made is a list of edits, eco/LEVEL/NAME.tcl, that connects spare cells of the
# level's routed database. Its layout is build/LEVEL/eco/NAME.def, judged by sign-off with its own
# configuration, signoff/LEVEL_NAME.toml, whose frozen table names the routed database as the start. ONLY
# limits the run to some checks.
ECO_EDITS := $(wildcard eco/*/*.tcl)

define eco_rule
.PHONY: eco-$(1)-$(2) signoff-eco-$(1)-$(2)
eco-$(1)-$(2): $(BUILD)/$(1)/eco/$(2).odb

$(BUILD)/$(1)/eco/$(2).odb: $(call content,$(or $(ECO_START_$(1)_$(2)),$(BUILD)/$(1)/final.odb) flow/metal_eco.tcl \
		flow/metal_route.tcl flow/splice_def.py flow/metal_finish.tcl eco/$(1)/$(2).tcl $(TOOL_HOOKS) \
		flow/$(1)/settings.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(FLOW_COMMON) $(INPUTS_$(1))) | $(TOOLS_DEFINED)
	@mkdir -p $$(@D)
	export LEVEL=$(1) BUILD_DIR=$(BUILD) FUNC_SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
		DATABASE=$(or $(ECO_START_$(1)_$(2)),$(BUILD)/$(1)/final.odb) ECO_EDITS=eco/$(1)/$(2).tcl \
		OUTPUT=$(BUILD)/$(1)/eco/$(2); \
	$$(PNR_RUN) flow/metal_eco.tcl 2>&1 | tee $$(@D)/$(2).log; \
	$$(PNR_RUN) flow/metal_route.tcl 2>&1 | tee -a $$(@D)/$(2).log; \
	$(PYTHON) flow/splice_def.py --edited $$$$OUTPUT.edited.def --routed $$$$OUTPUT.routed.def --nets $$$$OUTPUT.nets \
		--output $$$$OUTPUT.spliced.def 2>&1 | tee -a $$(@D)/$(2).log; \
	$$(PNR_RUN) flow/metal_finish.tcl 2>&1 | tee -a $$(@D)/$(2).log

$(BUILD)/$(1)/eco/$(2).gds: $(call content,$(BUILD)/$(1)/eco/$(2).odb flow/gds.py $(GDS_INPUTS_$(1)))
	$(PYTHON) flow/gds.py --def $(BUILD)/$(1)/eco/$(2).def --top $(1) --lyt $(PLATFORM)/sky130hd.lyt \
		--lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(LEFS_$(1)) \
		--gds $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(GDS_INPUTS_$(1)) \
		--output $$@ 2>&1 | tee $$(@D)/$(2).gds.log

signoff-eco-$(1)-$(2): $(BUILD)/$(1)/eco/$(2).odb $(BUILD)/$(1)/eco/$(2).gds handoff-$(1)
	signoff run signoff/$(1)_$(2).toml -D layout=eco/$(2) $(if $(ONLY),--only $(ONLY)) -j $(THREADS) \
		--out $(BUILD)/signoff/$(1)_$(2)
endef

$(foreach edits,$(ECO_EDITS),$(eval $(call eco_rule,$(notdir $(patsubst %/,%,$(dir $(edits)))),$(basename $(notdir $(edits))))))

# One rule for each timing view, not a pattern: make uses a pattern rule only once in a chain, and the
# content digests are a pattern rule on both sides of a view. Each view is written in a session with only its
# own corner loaded, because with several corners loaded every view takes the slow corner's clock-to-output,
# and the fast view then hides hold misses at the level above. The top's views time the partitions, SRAMs and
# serializer through their own views at the same corner.
corner_name = $(filter $(1)_%,$(CORNERS))
TIMING_INPUTS_tsp_quadrant :=
TIMING_INPUTS_groundsel_tsp = $(filter %.lib,$(SRAM_VIEWS)) views/link_serializer_$(call corner_name,$(1)).lib \
	$(BUILD)/tsp_quadrant/abstract/tsp_quadrant_$(1).lib

define view_rule
$(BUILD)/$(1)/abstract/$(1)_$(2).lib: $(call content,$(VIEW_LAYOUT_$(1)) flow/abstract_timing.tcl flow/common.tcl $(SDC_$(1)) $(call TIMING_INPUTS_$(1),$(2))) | $(TOOLS_DEFINED)
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD) DATABASE=$(VIEW_LAYOUT_$(1)) FUNC_SDC=$(SDC_$(1)) CORNER=$(2) \
	$$(PNR_RUN) flow/abstract_timing.tcl 2>&1 | tee $$(@D)/$(2).log
endef

$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(level),$(corner)))))

# HAND-OFF
# The views of both levels and of the serializer are copied into a folder each. MANIFEST lists every file with
# its size, checksum and what it was built from, and a file that is no longer built is removed.
HANDOFF_FILES :=
GDS_FROM_tsp_quadrant := the kit cells
GDS_FROM_groundsel_tsp := the kit cells and SRAMs and build/tsp_quadrant/final.gds
MACRO_VIEWS_tsp_quadrant :=
MACRO_VIEWS_groundsel_tsp = and tsp_quadrant_$(1).lib
routed_from = $(if $(filter %/final.odb,$(VIEW_LAYOUT_$(1))),and final_$(2).spef,with estimated wires)

# hand-off file, file copied, target that writes it, what it was built from
define handoff_file
HANDOFF_FILES += $(HANDOFF)/$(1)
HANDOFF_FROM_$(1) := $(strip $(4))
$(HANDOFF)/$(1): $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

define handoff_level
$(eval $(call handoff_file,$(1)/$(1).gds,$(BUILD)/$(1)/final.gds,$(BUILD)/$(1)/final.gds,\
	$(BUILD)/$(1)/final.def merged with $(GDS_FROM_$(1)) by flow/gds.py))
$(eval $(call handoff_file,$(1)/$(1).lef,$(BUILD)/$(1)/abstract/$(1).lef,$(BUILD)/$(1)/abstract/$(1).lef,\
	$(VIEW_LAYOUT_$(1)) by flow/abstract_lef.tcl))
$(eval $(call handoff_file,$(1)/$(1).v,$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/final.odb,\
	$(BUILD)/$(1)/final.odb by flow/final.tcl))
$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call handoff_file,$(1)/$(1)_$(corner).lib,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib,\
		$(BUILD)/$(1)/abstract/$(1)_$(corner).lib,$(VIEW_LAYOUT_$(1)) $(call routed_from,$(1),$(corner)) \
		$(call MACRO_VIEWS_$(1),$(corner)) at $(corner) alone from $(SDC_$(1)) less set_driving_cell \
		by flow/abstract_timing.tcl)) \
	$(eval $(call handoff_file,$(1)/$(1)_$(corner).spef,$(BUILD)/$(1)/final_$(corner).spef,$(BUILD)/$(1)/final.odb,\
		$(BUILD)/$(1)/final.odb extracted at $(corner) by flow/final.tcl)))
$(eval $(call handoff_file,$(1)/$(1)_power.v,$(BUILD)/$(1)/final_power.v,$(BUILD)/$(1)/final_power.v,\
	$(BUILD)/$(1)/final.odb with supplies by scripts/power_netlist.tcl))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),\
	$(eval $(call handoff_file,$(1)/$(1)_$(mode)_$(corner).sdc,$(call resolved_sdc,$(1),$(mode),$(corner)),\
		$(call resolved_sdc,$(1),$(mode),$(corner)),$(call mode_sdc,$(1),$(mode)) resolved on $(BUILD)/$(1)/final.odb \
		and final_$(corner).spef at $(corner) alone by scripts/handoff_sdc.tcl))))
handoff-$(1): $(filter $(HANDOFF)/$(1)/%,$(HANDOFF_FILES))
endef

# NETLIST WITH SUPPLIES AND RESOLVED CONSTRAINTS
# The project's SDC takes its port budgets from the built tree through the sign-off helper. The hand-off SDC
# holds them resolved, one file for each mode and corner, because the register nearest the mean clock arrival
# is not the same at every corner.
mode_sdc = $(if $(filter shift,$(2)),$(SHIFT_SDC_$(1)),$(SDC_$(1)))
resolved_sdc = $(BUILD)/$(1)/sdc/$(1)_$(2)_$(3).sdc

define resolved_sdc_rule
$(call resolved_sdc,$(1),$(2),$(3)): $(call content,$(BUILD)/$(1)/final.odb scripts/handoff_sdc.tcl flow/common.tcl \
		$(call mode_sdc,$(1),$(2)) $(call TIMING_INPUTS_$(1),$(3))) | $(TOOLS_DEFINED)
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD) DATABASE=$(BUILD)/$(1)/final.odb SDC=$(call mode_sdc,$(1),$(2)) CORNER=$(3) OUTPUT=$$@ \
	$$(PNR_RUN) scripts/handoff_sdc.tcl 2>&1 | tee $$(@D)/$(1)_$(2)_$(3).log
endef

define power_netlist_rule
$(BUILD)/$(1)/final_power.v: $(call content,$(BUILD)/$(1)/final.odb scripts/power_netlist.tcl flow/common.tcl flow/$(1)/settings.tcl) | $(TOOLS_DEFINED)
	LEVEL=$(1) BUILD_DIR=$(BUILD) DATABASE=$(BUILD)/$(1)/final.odb OUTPUT=$$@ \
	$$(PNR_RUN) scripts/power_netlist.tcl 2>&1 | tee $(BUILD)/$(1)/logs/power_netlist.log
endef

$(foreach level,$(LEVELS),\
	$(eval $(call power_netlist_rule,$(level))) \
	$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call resolved_sdc_rule,$(level),$(mode),$(corner))))))

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

SERIALIZER_VIEWS := views/link_serializer.lef $(SERIALIZER_LIBS) views/link_serializer_model.sv views/link_serializer_pkg.sv
$(foreach view,$(SERIALIZER_VIEWS),\
	$(eval $(call handoff_file,link_serializer/$(notdir $(view)),$(view),$(view),$(view))))

handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	@for file in $$(find $(HANDOFF) -type f ! -path $@); do \
		case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) rm -v $$file ;; esac; \
	done
	{ echo "Hand-off views of groundsel_tsp and tsp_quadrant from commit $$(git describe --always --dirty)"; \
	printf '%-48s %10s %-64s %s\n' file bytes sha256 "built from"; \
	$(foreach file,$(HANDOFF_FILES),printf '%-48s %10s %-64s %s\n' $(file:$(HANDOFF)/%=%) $$(stat -c %s $(file)) \
		$$(sha256sum < $(file) | cut -d ' ' -f 1) '$(HANDOFF_FROM_$(file:$(HANDOFF)/%=%))';) } > $@.part
	mv $@.part $@

# Figures of every layout stage of both levels, as a table
metrics:
	@$(PYTHON) flow/metrics.py --build $(BUILD) $(LEVELS)

check: $(addprefix check-,$(LEVELS))

check-routed: $(addprefix check-routed-,$(LEVELS))

check-faults: $(addprefix check-faults-,$(LEVELS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) views handoff)

include scripts/checks.mk
include scripts/gate_checks.mk
include scripts/project.mk
