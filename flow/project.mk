SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff
CI_LOG = build/ci

.PHONY: ci ci-model ci-function ci-placed ci-early ci-floorplan signoff eco

# continuous integration: model, testbench and mutants, then the flow through detailed placement
ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in ci-model ci-function ci-placed ci-early ci-floorplan; do \
	    if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	        echo "PASS  $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$step"; tail -25 $(CI_LOG)/$$step.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

ci-placed: place
	PLACED_DB=$(BUILD_DIR)/3_place.odb $(OPENROAD) -no_init -exit tools/check_placed.tcl

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb --out $(SIGNOFF_OUT)/ci-early

ci-floorplan: place
	python3 tools/check_floorplan.py --layout $(BUILD_DIR)/3_place.odb

# the whole sign-off from a clean checkout: every stage to GDS and hand-off, the command, and the own scripts
signoff: handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN)
	$(MAKE) -k checks check-faults

# routed-database ECO for the last hold and electrical misses; not yet part of the sign-off chain, see runs/04_eco.rst
ECO_DIR = build/eco

eco: handoff
	mkdir -p $(ECO_DIR)/logs
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    ECO_CORNER=$$corner $(OPENROAD) -no_init -exit -threads 6 -log $(ECO_DIR)/logs/5_eco_extract_$$corner.log flow/eco.tcl || exit 1; \
	done
	$(OPENROAD) -no_init -exit -threads 6 -log $(ECO_DIR)/logs/5_eco.log flow/eco.tcl
	$(PYTHON_EXE) tools/gds.py $(DESIGN) $(ECO_DIR)/final.def $(ECO_DIR)/final.gds > $(ECO_DIR)/logs/6_eco_gds.log 2>&1
