INTEGRATION_DATABASE ?= $(LAYOUT_DIR)/final.odb
INTEGRATION_PIN_DATABASE ?= $(INTEGRATION_DATABASE)
INTEGRATION_REPORTS ?= $(LAYOUT_DIR)/reports
INTEGRATION_HANDOFF ?= $(LAYOUT_DIR)/handoff
INTEGRATION_SCAN ?= $(INTEGRATION_REPORTS)/scan_chains.txt
INTEGRATION_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
INTEGRATION_IR_DIR ?= $(INTEGRATION_REPORTS)/ir_boundary
GENERATED_DOC = doc/generated

.PHONY: integration-tables handoff-fault

# generated parts of the integration notes, the bank map and the spare map
integration-tables:
	python3 tools/pin_table.py --database $(INTEGRATION_PIN_DATABASE) --out $(GENERATED_DOC)
	@mkdir -p $(INTEGRATION_IR_DIR)
	IR_DATABASE=$(INTEGRATION_DATABASE) IR_POWER=$(INTEGRATION_POWER) IR_DIR=$(INTEGRATION_IR_DIR) \
	    $(OPENROAD) -no_init -exit -threads 2 tools/ir_boundary.tcl > $(INTEGRATION_IR_DIR)/ir_boundary.log 2>&1 || \
	    { tail -20 $(INTEGRATION_IR_DIR)/ir_boundary.log; exit 1; }
	python3 tools/handoff_tables.py --reports $(INTEGRATION_REPORTS) --handoff $(INTEGRATION_HANDOFF) \
	    --scan $(INTEGRATION_SCAN) --ir $(INTEGRATION_IR_DIR)/ir_boundary.txt --out $(GENERATED_DOC)
	SPARE_DATABASE=$(INTEGRATION_DATABASE) SPARE_MAP=$(INTEGRATION_HANDOFF)/spare_map.csv SPARE_USED=$(SPARE_USED) \
	    $(OPENROAD) -no_init -no_splash -exit -threads 3 tools/spare_check.tcl > $(INTEGRATION_REPORTS)/spare_check.txt 2>&1 || \
	    { tail -20 $(INTEGRATION_REPORTS)/spare_check.txt; exit 1; }
	python3 tools/spare_table.py --database $(INTEGRATION_DATABASE) --map $(INTEGRATION_HANDOFF)/spare_map.csv \
	    --out $(GENERATED_DOC)/spares.rst

# Passes only when the hand-off check fails on the abstract as the tool wrote it, whose obstructions cover the notch.
handoff-fault:
	@mkdir -p $(CHECKS_DIR)/faults
	@if python3 tools/check_handoff.py --handoff $(INTEGRATION_HANDOFF) --outline $(INTEGRATION_REPORTS)/handoff_outline.txt \
	    --lef $(INTEGRATION_REPORTS)/handoff_abstract.lef --gds $(LAYOUT_DIR)/final.gds \
	    --macro-lef $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef --macro-lib $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	    > $(CHECKS_DIR)/faults/handoff_abstract.txt 2>&1; then cat $(CHECKS_DIR)/faults/handoff_abstract.txt; \
	    echo "handoff-fault: the hand-off check passed the uncut abstract"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/handoff_abstract.txt
	@grep -q '^abstract outline  *FAIL .*obstruction in the notch' $(CHECKS_DIR)/faults/handoff_abstract.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/handoff_abstract.txt)" = "HANDOFF FAIL"
