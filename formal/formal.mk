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

# the output stage, with the gain registered in the interpolator and the saturation ahead of the port register
RETIME_OUTPUT_FAULT = s/half_gain = 6'd32;/half_gain = 6'd33;/
RETIME_OUTPUT_READ = read_slang --top output_path_reference --top output_path formal/retime_output.v \
    $(1)/rtx_interpolator_reference.v $(1)/rtx_output_reference.v rtl/rtx_interpolator.v rtl/rtx_output.v \
    rtl/rtx_clock_gate.v formal/retime_cells.v

.PHONY: prove-retime-output prove-retime-output-fault

define retime_output_reference
	@mkdir -p $(RETIME_SOURCE)/fault
	@for file in rtx_interpolator rtx_output; do \
	    git show $(RETIME_REFERENCE):rtl/$$file.v | sed -e "s/^module $$file /module $${file}_reference /" \
	        > $(RETIME_SOURCE)/$${file}_reference.v || exit 1; \
	    cp $(RETIME_SOURCE)/$${file}_reference.v $(RETIME_SOURCE)/fault/$${file}_reference.v; done
	@sed -e "$(RETIME_OUTPUT_FAULT)" $(RETIME_SOURCE)/rtx_output_reference.v > $(RETIME_SOURCE)/fault/rtx_output_reference.v
	@! cmp -s $(RETIME_SOURCE)/rtx_output_reference.v $(RETIME_SOURCE)/fault/rtx_output_reference.v
endef

# equiv_status -assert fails on any pair left unproven
prove-retime-output:
	$(call retime_output_reference)
	@yosys -q -l $(FORMAL_DIR)/retime_output_proof.log -p '$(call RETIME_OUTPUT_READ,$(RETIME_SOURCE)); script formal/retime_output.ys' \
	    > /dev/null 2>&1; status=$$?; \
	    grep -E 'Of those|successfully|ERROR' $(FORMAL_DIR)/retime_output_proof.log; test $$status -eq 0

prove-retime-output-fault:
	$(call retime_output_reference)
	@yosys -q -l $(FORMAL_DIR)/retime_output_fault.log -p '$(call RETIME_OUTPUT_READ,$(RETIME_SOURCE)/fault); script formal/retime_output.ys' \
	    > /dev/null 2>&1; status=$$?; \
	    grep -E 'Of those|successfully|ERROR' $(FORMAL_DIR)/retime_output_fault.log; test $$status -ne 0 && \
	    grep -q 'unproven \$$equiv cells in .equiv_status -assert' $(FORMAL_DIR)/retime_output_fault.log

prove-retime: prove-retime-output
prove-retime-fault: prove-retime-output-fault

# the surviving mutant of tx_interleaved, stepped also while no read is left, against the RTL
MUTANT_SOURCE = $(abspath $(FORMAL_DIR))/mutant
MUTANT_WORK = $(FORMAL_DIR)/mutant_interleaved
MUTANT_BLOCK = /end else if (read_left != 2'd0) begin/,/read_left <= read_left - 2'd1;/
MUTANT_EDIT = $(MUTANT_BLOCK)s/^\( *\)\(read_couple\|read_product\|read_left\) <=/\1if (read_left != 2'd0) \2 <=/; \
    $(MUTANT_BLOCK)s/end else if (read_left != 2'd0) begin/end else begin/
MUTANT_FAULT = s/read_product + (STEP + interleaver_offset(read_couple/read_product + (STEP + 13'd1 + interleaver_offset(read_couple/

.PHONY: prove-mutant-interleaved prove-mutant-interleaved-fault

# the copy must differ from the RTL with exactly three guarded steps, and the fault from the copy
define mutant_copy
	@mkdir -p $(MUTANT_SOURCE)/fault
	@sed -e 's/^module rtx_turbo_encoder /module rtx_turbo_encoder_mutant /' -e "$(MUTANT_EDIT)" \
	    rtl/rtx_turbo_encoder.v > $(MUTANT_SOURCE)/rtx_turbo_encoder_mutant.v
	@sed -e "$(MUTANT_FAULT)" $(MUTANT_SOURCE)/rtx_turbo_encoder_mutant.v > $(MUTANT_SOURCE)/fault/rtx_turbo_encoder_mutant.v
	@! cmp -s rtl/rtx_turbo_encoder.v $(MUTANT_SOURCE)/rtx_turbo_encoder_mutant.v
	@! cmp -s $(MUTANT_SOURCE)/rtx_turbo_encoder_mutant.v $(MUTANT_SOURCE)/fault/rtx_turbo_encoder_mutant.v
	@test $$(grep -c "if (read_left != 2'd0) read_" $(MUTANT_SOURCE)/rtx_turbo_encoder_mutant.v) -eq 3
	@test $$(grep -c "^module rtx_turbo_encoder_mutant " $(MUTANT_SOURCE)/rtx_turbo_encoder_mutant.v) -eq 1
	@! grep -q "end else if (read_left" $(MUTANT_SOURCE)/rtx_turbo_encoder_mutant.v
endef

# a proof passes on exit 0 and PASS in its status file, a fault target only on FAIL there
define mutant_run
	@MUTANT_SOURCE=$(MUTANT_SOURCE) $(SBY) -f -d $(MUTANT_WORK)_$(1) formal/mutant_interleaved.sby $(1) \
	    > $(MUTANT_WORK)_$(1).log 2>&1; status=$$?; \
	    grep -E 'summary|DONE' $(MUTANT_WORK)_$(1).log || tail -5 $(MUTANT_WORK)_$(1).log; \
	    $(if $(filter proof,$(1)),test $$status -eq 0 && grep -q '^PASS' $(MUTANT_WORK)_$(1)/status, \
	        test $$status -ne 0 && grep -q '^FAIL' $(MUTANT_WORK)_$(1)/status)
endef

prove-mutant-interleaved:
	$(call mutant_copy)
	$(call mutant_run,proof)

prove-mutant-interleaved-fault:
	$(call mutant_copy)
	$(call mutant_run,fault)

# the build grant, left high in the cycle after build_start, against the frame builder; the fault is a builder
# that stays idle after opening a frame
GRANT_SOURCE = $(abspath $(FORMAL_DIR))/grant
GRANT_WORK = $(FORMAL_DIR)/build_grant
GRANT_FAULT = /if (open_frame) begin/,/end/s/state <= STATE_FILL;/state <= STATE_IDLE;/

.PHONY: prove-grant prove-grant-fault

define grant_run
	@mkdir -p $(GRANT_SOURCE)/fault
	@sed -e "$(GRANT_FAULT)" rtl/rtx_frame_builder.v > $(GRANT_SOURCE)/fault/rtx_frame_builder.v
	@! cmp -s rtl/rtx_frame_builder.v $(GRANT_SOURCE)/fault/rtx_frame_builder.v
	@GRANT_SOURCE=$(GRANT_SOURCE) $(SBY) -f -d $(GRANT_WORK)_$(1) formal/build_grant.sby $(1) \
	    > $(GRANT_WORK)_$(1).log 2>&1; status=$$?; \
	    grep -E 'summary|DONE' $(GRANT_WORK)_$(1).log || tail -5 $(GRANT_WORK)_$(1).log; \
	    $(if $(filter proof,$(1)),test $$status -eq 0 && grep -q '^PASS' $(GRANT_WORK)_$(1)/status, \
	        test $$status -ne 0 && grep -q '^FAIL' $(GRANT_WORK)_$(1)/status)
endef

prove-grant:
	$(call grant_run,proof)

prove-grant-fault:
	$(call grant_run,fault)

# the surviving mutant "u_sequencer.building is never reset", against the frame builder; the fault is a builder
# whose build_done leaves reset high
BUILDING_SOURCE = $(abspath $(FORMAL_DIR))/building
BUILDING_WORK = $(FORMAL_DIR)/build_done
BUILDING_FAULT = s/build_done <= 1'b0;/build_done <= 1'b1;/

.PHONY: prove-mutant-building prove-mutant-building-fault

define building_run
	@mkdir -p $(BUILDING_SOURCE)/fault
	@sed -e "$(BUILDING_FAULT)" rtl/rtx_frame_builder.v > $(BUILDING_SOURCE)/fault/rtx_frame_builder.v
	@! cmp -s rtl/rtx_frame_builder.v $(BUILDING_SOURCE)/fault/rtx_frame_builder.v
	@BUILDING_SOURCE=$(BUILDING_SOURCE) $(SBY) -f -d $(BUILDING_WORK)_$(1) formal/build_done.sby $(1) \
	    > $(BUILDING_WORK)_$(1).log 2>&1; status=$$?; \
	    grep -E 'summary|DONE' $(BUILDING_WORK)_$(1).log || tail -5 $(BUILDING_WORK)_$(1).log; \
	    $(if $(filter proof,$(1)),test $$status -eq 0 && grep -q '^PASS' $(BUILDING_WORK)_$(1)/status, \
	        test $$status -ne 0 && grep -q '^FAIL' $(BUILDING_WORK)_$(1)/status)
endef

prove-mutant-building:
	$(call building_run,proof)

prove-mutant-building-fault:
	$(call building_run,fault)
