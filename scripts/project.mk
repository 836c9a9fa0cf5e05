# PROJECT TARGETS
.PHONY: ci model signoff signoff-tsp_quadrant signoff-groundsel_tsp cases-check

ci:
	scripts/ci.sh

# The protocol models run outside continuous integration.
model:
	model/murphi/run.sh

cases-check:
	python3 model/make_cases.py --check

# A whole sign-off run of each level from this checkout, partition first, then the project's own checks.
# RECORD=1 writes each run's figures to runs/signoff.csv, for a layout whose figures have moved.
SIGNOFF_FLAGS = -j $(THREADS) $(if $(RECORD),--record)

# No failure stops the rest: each step goes on past a failed target, the top's run follows the partition's
# whatever its verdict, and the summary of all runs and checks sets the exit status. The reports and check
# logs of earlier runs are removed first, so that the summary reads this run's alone. The project's checks
# read the sign-off runs' power tables, so they start only once both runs have ended, also under make -j.
signoff:
	rm -f $(SUMMARY_STALE)
	status=0; \
	$(MAKE) -k signoff-tsp_quadrant handoff-groundsel_tsp $(BUILD)/groundsel_tsp/synth/groundsel_tsp.v || status=1; \
	$(MAKE) -k -o signoff-tsp_quadrant signoff-groundsel_tsp || status=1; \
	$(MAKE) -k project-checks || status=1; \
	$(MAKE) --no-print-directory signoff-summary || status=1; \
	exit $$status

# The partition is tested in the top's testbench, so its run reads the SRAM views too. Its synthesized netlist
# is built for the run's equivalence and gate-level checks, also where its layout is the released base's.
signoff-tsp_quadrant: handoff-tsp_quadrant views $(BUILD)/tsp_quadrant/synth/tsp_quadrant.v
	signoff run signoff/tsp_quadrant.toml $(SIGNOFF_FLAGS)

signoff-groundsel_tsp: signoff-tsp_quadrant handoff-groundsel_tsp $(BUILD)/groundsel_tsp/synth/groundsel_tsp.v
	signoff run signoff/groundsel_tsp.toml $(SIGNOFF_FLAGS)

# Layout pictures of the final databases, drawn by OpenROAD's viewer without a display
picture-%: $(BUILD)/%/final.odb flow/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD) RESOLUTION=$(if $(filter groundsel_tsp,$*),3,1) OUTPUT=doc/$*.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# Proofs that two of the top's surviving mutants cannot be seen at its ports and SRAM pins: the top never
# lowers a partition's hit_ready outside reset, so a partition's output buffer is never written
.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(abspath $(BUILD))/formal
	cd tb/formal && for proof in partition_record_spacing top_hit_ready; do \
		sby -f -d $(abspath $(BUILD))/formal/$$proof $$proof.sby > $(abspath $(BUILD))/formal/$$proof.log 2>&1; \
		tail -n 1 $(abspath $(BUILD))/formal/$$proof.log; \
		grep -q 'DONE (PASS' $(abspath $(BUILD))/formal/$$proof.log || { echo "FAIL: proof $$proof"; exit 1; }; \
	done
