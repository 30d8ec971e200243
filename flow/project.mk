SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff
CI_LOG = build/ci

.PHONY: ci ci-model ci-function ci-bench ci-placed ci-early ci-floorplan signoff

# continuous integration: model, testbench and mutants, the command-timing and reset-transfer runs, the reset-domain
# check, then the flow through detailed placement
ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in ci-model ci-function ci-bench check-reset-domains ci-placed ci-early ci-floorplan; do \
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

ci-bench: bench-command-timing bench-reset-transfer bench-reset-edges bench-reset-edges-fault

ci-placed: place
	PLACED_DB=$(BUILD_DIR)/3_place.odb $(OPENROAD) -no_init -exit tools/check_placed.tcl

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb --out $(SIGNOFF_OUT)/ci-early

ci-floorplan: place
	python3 tools/check_floorplan.py --layout $(BUILD_DIR)/3_place.odb

# the whole sign-off from a clean checkout: every stage to GDS and hand-off, the command, and the own
# scripts, which run also when the command fails; the target then fails
signoff: handoff
	@signoff_status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN) || signoff_status=$$?; \
	checks_status=0; $(MAKE) -k checks check-faults || checks_status=$$?; \
	echo "signoff: sign-off command exit $$signoff_status, own checks and planted faults exit $$checks_status"; \
	test $$signoff_status -eq 0 && test $$checks_status -eq 0
