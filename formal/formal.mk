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

# retiming proofs, each retimed unit against its RTL at the commit before the retiming
RETIME_REFERENCE ?= 10ce581f5996f8e9d54c061bbe4a3ec97e0e2825
RETIME_SOURCE = $(abspath $(FORMAL_DIR))/reference
RETIME_UNITS = encoder queue
RETIME_FILES_encoder = rtx_turbo_encoder
RETIME_FILES_queue = rtx_queue

# planted faults in the reference, which the fault targets must see rejected
RETIME_FAULT_rtx_turbo_encoder = s/13'd4121;/13'd4123;/
RETIME_FAULT_rtx_queue = s/bank_word\[read_class_word\]/bank_word[~read_class_word]/

.PHONY: prove-retime prove-retime-fault $(foreach unit,$(RETIME_UNITS),prove-retime-$(unit) prove-retime-$(unit)-fault)

# each reference module is renamed so that it can sit beside the current one
define retime_reference
	@mkdir -p $(RETIME_SOURCE)/fault
	$(foreach file,$(RETIME_FILES_$(1)),
	@git show $(RETIME_REFERENCE):rtl/$(file).v > $(RETIME_SOURCE)/$(file).git
	@sed -e 's/^module $(file) /module $(file)_reference /' $(RETIME_SOURCE)/$(file).git > $(RETIME_SOURCE)/$(file)_reference.v
	@sed -e "$(RETIME_FAULT_$(file))" $(RETIME_SOURCE)/$(file)_reference.v > $(RETIME_SOURCE)/fault/$(file)_reference.v
	@! cmp -s $(RETIME_SOURCE)/$(file)_reference.v $(RETIME_SOURCE)/fault/$(file)_reference.v)
endef

# a proof passes on exit 0 and PASS in its status file, a fault target only on FAIL there
define retime_run
	@RETIME_SOURCE=$(RETIME_SOURCE) $(SBY) -f -d $(FORMAL_DIR)/retime_$(1)_$(2) formal/retime_$(1).sby $(2) \
	    > $(FORMAL_DIR)/retime_$(1)_$(2).log 2>&1; status=$$?; \
	    grep -E 'summary|DONE' $(FORMAL_DIR)/retime_$(1)_$(2).log || tail -5 $(FORMAL_DIR)/retime_$(1)_$(2).log; \
	    $(if $(filter proof,$(2)),test $$status -eq 0 && grep -q '^PASS' $(FORMAL_DIR)/retime_$(1)_$(2)/status, \
	        test $$status -ne 0 && grep -q '^FAIL' $(FORMAL_DIR)/retime_$(1)_$(2)/status)
endef

define retime_targets
prove-retime-$(1):
	$$(call retime_reference,$(1))
	$$(call retime_run,$(1),proof)

prove-retime-$(1)-fault:
	$$(call retime_reference,$(1))
	$$(call retime_run,$(1),fault)
endef

$(foreach unit,$(RETIME_UNITS),$(eval $(call retime_targets,$(unit))))

prove-retime: $(foreach unit,$(RETIME_UNITS),prove-retime-$(unit))

prove-retime-fault: $(foreach unit,$(RETIME_UNITS),prove-retime-$(unit)-fault)
