FORMAL_DIR ?= build/formal
SBY ?= sby
GAP_SBY ?= formal/gap_counter.sby
GAP_WORK = $(FORMAL_DIR)/$(basename $(notdir $(GAP_SBY)))

.PHONY: prove-gap

# sby returns 0 only for a pass, and the status file must say PASS too, so a proof left undecided fails
prove-gap:
	@mkdir -p $(FORMAL_DIR)
	@$(SBY) -f -d $(GAP_WORK) $(GAP_SBY) > $(GAP_WORK).log 2>&1; status=$$?; \
	    grep -E 'summary|DONE' $(GAP_WORK).log || tail -5 $(GAP_WORK).log; \
	    test $$status -eq 0 && grep -q '^PASS' $(GAP_WORK)/status
