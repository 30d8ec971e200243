PYTHON_EXE ?= python3
OPENROAD ?= openroad
STAGE_SUMS = $(BUILD_DIR)/reports/stage_sums.txt
STAGE_SUMS_FAULT = $(BUILD_DIR)/reports/stage_sums_fault.txt
STAGE_SUMS_SCRATCH = $(BUILD_DIR)/stage_sums
REPEAT_REFERENCE ?= runs/stage_sums.txt
REPEAT_FAULT_STAGE ?= 3_place

.PHONY: stage-sums repeat-check repeat-fault

# Reads the build folder as it is and runs no stage, so a stale folder is summed rather than rebuilt.
stage-sums:
	@mkdir -p $(BUILD_DIR)/reports
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) tools/stage_sums.py write $(BUILD_DIR) $(STAGE_SUMS) \
	    --scratch $(STAGE_SUMS_SCRATCH) --jobs 4 --command "make stage-sums"

repeat-check: stage-sums
	$(PYTHON_EXE) tools/stage_sums.py compare $(REPEAT_REFERENCE) $(STAGE_SUMS)

# one cell moved by a site in a scratch copy of the table, which the compare must report
repeat-fault: stage-sums
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) tools/stage_sums.py fault $(BUILD_DIR) $(STAGE_SUMS) $(STAGE_SUMS_FAULT) \
	    --stage $(REPEAT_FAULT_STAGE) --scratch $(STAGE_SUMS_SCRATCH) --command "make repeat-fault"
	@$(PYTHON_EXE) tools/stage_sums.py compare $(STAGE_SUMS) $(STAGE_SUMS_FAULT) > $(BUILD_DIR)/reports/repeat_fault.txt 2>&1; \
	    status=$$?; cat $(BUILD_DIR)/reports/repeat_fault.txt; \
	    if [ $$status -eq 1 ] && grep -qx 'first difference: $(REPEAT_FAULT_STAGE)' $(BUILD_DIR)/reports/repeat_fault.txt; then \
	        echo "repeat-fault: PASS, the compare found the moved cell"; \
	    else \
	        echo "repeat-fault: FAIL, the compare exited with $$status and did not name $(REPEAT_FAULT_STAGE) first"; exit 1; \
	    fi
