DESIGN := barnstaple_rtx
RTL_DIR ?= rtl
CONSTRAINTS_DIR ?= constraints
BUILD_DIR ?= build/$(DESIGN)
KIT_DIR ?= build/kit
export RTL_DIR CONSTRAINTS_DIR BUILD_DIR KIT_DIR

OPENROAD ?= openroad
YOSYS ?= yosys
OPENROAD_RUN = $(OPENROAD) -no_init -exit -threads 8
STAGE = tools/stage.sh
LOGS = $(BUILD_DIR)/logs

RTL = $(sort $(wildcard $(RTL_DIR)/*.v))
LAYOUT_DIR = $(BUILD_DIR)
FUNC_SDC = $(CONSTRAINTS_DIR)/$(DESIGN).func.sdc
SHIFT_SDC = $(CONSTRAINTS_DIR)/$(DESIGN).shift.sdc
SRAM_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_INPUTS = tools/kit.sh tools/cell_antenna.py $(CELL_SOURCE)/lef/sky130_fd_sc_hd.lef $(CELL_SOURCE)/gds/sky130_fd_sc_hd.gds $(sort $(wildcard $(SRAM_SOURCE)/*/*.lef $(SRAM_SOURCE)/*/*.lib $(SRAM_SOURCE)/*/*.gds $(SRAM_SOURCE)/*/*.v $(SRAM_SOURCE)/*/*.spice))
OPENROAD_INPUTS = flow/settings.tcl flow/load.tcl $(KIT_DIR)/kit.stamp
TIMING_INPUTS = $(OPENROAD_INPUTS) flow/rc.tcl flow/report.tcl $(FUNC_SDC)

.PHONY: kit synth floorplan pdn gpl place cts grt route finish eco handoff pictures ci-flow clean

kit:
	@$(STAGE) $(KIT_DIR)/kit.stamp $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(KIT_INPUTS) -- \
	    tools/kit.sh $(KIT_DIR)

synth: kit
	@mkdir -p $(LOGS)
	$(STAGE) $(BUILD_DIR)/synth.stamp $(BUILD_DIR)/synth.v flow/synth.tcl flow/settings.tcl $(KIT_DIR)/kit.stamp $(RTL) -- \
	    sh -c '$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }'

floorplan: synth
	$(STAGE) $(BUILD_DIR)/floorplan.stamp $(BUILD_DIR)/2_floorplan.odb flow/floorplan.tcl $(OPENROAD_INPUTS) $(FUNC_SDC) $(BUILD_DIR)/synth.v -- \
	    $(OPENROAD_RUN) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

pdn: floorplan
	$(STAGE) $(BUILD_DIR)/pdn.stamp $(BUILD_DIR)/2_pdn.odb flow/pdn.tcl $(OPENROAD_INPUTS) $(BUILD_DIR)/2_floorplan.odb -- \
	    $(OPENROAD_RUN) -log $(LOGS)/2_pdn.log flow/pdn.tcl

gpl: pdn
	$(STAGE) $(BUILD_DIR)/gpl.stamp $(BUILD_DIR)/3_gpl.odb flow/global_place.tcl flow/scan.tcl $(TIMING_INPUTS) $(BUILD_DIR)/2_pdn.odb -- \
	    $(OPENROAD_RUN) -log $(LOGS)/3_gpl.log flow/global_place.tcl

place: gpl
	$(STAGE) $(BUILD_DIR)/place.stamp $(BUILD_DIR)/3_place.odb flow/place.tcl flow/spares.tcl $(TIMING_INPUTS) $(BUILD_DIR)/3_gpl.odb -- \
	    $(OPENROAD_RUN) -log $(LOGS)/3_place.log flow/place.tcl

cts: place
	$(STAGE) $(BUILD_DIR)/cts.stamp $(BUILD_DIR)/4_cts.odb flow/cts.tcl flow/cts_repair.tcl flow/clock_tree.tcl flow/clocks.tcl flow/rows.tcl \
	    $(TIMING_INPUTS) $(SHIFT_SDC) $(BUILD_DIR)/3_place.odb -- \
	    sh -c '$(OPENROAD_RUN) -log $(LOGS)/4_cts.log flow/cts.tcl && $(OPENROAD_RUN) -log $(LOGS)/4_cts_repair.log flow/cts_repair.tcl'

grt: cts
	$(STAGE) $(BUILD_DIR)/grt.stamp $(BUILD_DIR)/5_grt.odb flow/global_route.tcl flow/path_classes.tcl tools/grt_overflow.sh flow/clocks.tcl $(TIMING_INPUTS) $(SHIFT_SDC) $(BUILD_DIR)/4_cts.odb -- \
	    sh -c '$(OPENROAD_RUN) -log $(LOGS)/5_grt.log flow/global_route.tcl && tools/grt_overflow.sh $(LOGS)/5_grt.log'

route: grt
	$(STAGE) $(BUILD_DIR)/route.stamp $(BUILD_DIR)/5_route.odb flow/route.tcl $(TIMING_INPUTS) $(BUILD_DIR)/5_grt.odb -- \
	    $(OPENROAD_RUN) -log $(LOGS)/5_route.log flow/route.tcl

finish: route
	$(STAGE) $(BUILD_DIR)/finish.stamp $(BUILD_DIR)/6_fill.odb flow/finish.tcl $(TIMING_INPUTS) $(BUILD_DIR)/5_route.odb -- \
	    $(OPENROAD_RUN) -log $(LOGS)/6_finish.log flow/finish.tcl

# ECO on the filled database, in up to three rounds (eco1.odb, eco2.odb, then final.odb, final.def and
# final.v; a round with nothing to fix copies its input), and the GDS from them
eco: finish
	$(STAGE) $(BUILD_DIR)/eco.stamp $(BUILD_DIR)/final.gds flow/eco.tcl flow/port_clocks.tcl flow/clocks.tcl flow/rows.tcl flow/scan.tcl flow/npc.tcl flow/routed.tcl \
	    tools/npc_edges.py tools/gds.py $(TIMING_INPUTS) $(SHIFT_SDC) $(BUILD_DIR)/6_fill.odb -- \
	    sh -c 'mkdir -p $(BUILD_DIR)/eco && \
	        $(PYTHON_EXE) tools/npc_edges.py $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	            $(BUILD_DIR)/eco/npc_edges.tcl > $(LOGS)/7_eco_npc.log 2>&1 || { cat $(LOGS)/7_eco_npc.log; exit 1; }; \
	        for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	        ECO_CORNER=$$corner $(OPENROAD_RUN) -log $(LOGS)/7_eco_extract_$$corner.log flow/eco.tcl || exit 1; done && \
	        OPENROAD=$(OPENROAD) ECO_OUTPUT=eco1 $(OPENROAD_RUN) -log $(LOGS)/7_eco1.log flow/eco.tcl && \
	        OPENROAD=$(OPENROAD) ECO_INPUT=eco1 ECO_OUTPUT=eco2 $(OPENROAD_RUN) -log $(LOGS)/7_eco2.log flow/eco.tcl && \
	        OPENROAD=$(OPENROAD) ECO_INPUT=eco2 $(OPENROAD_RUN) -log $(LOGS)/7_eco.log flow/eco.tcl && \
	        $(PYTHON_EXE) tools/gds.py $(DESIGN) $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds > $(LOGS)/7_gds.log 2>&1'

handoff: eco
	$(STAGE) $(BUILD_DIR)/handoff.stamp $(BUILD_DIR)/handoff/$(DESIGN).lef flow/handoff.tcl tools/handoff_lef.py tools/check_handoff.py \
	    tools/spare_check.tcl $(TIMING_INPUTS) $(SHIFT_SDC) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds -- \
	    sh -c 'rm -rf $(BUILD_DIR)/handoff && \
	        for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	        HANDOFF_CORNER=$$corner $(OPENROAD) -no_init -exit -threads 2 -log $(LOGS)/8_handoff_$$corner.log flow/handoff.tcl > /dev/null || exit 1; done && \
	        HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODE=shift $(OPENROAD) -no_init -exit -threads 2 -log $(LOGS)/8_handoff_shift.log flow/handoff.tcl > /dev/null && \
	        { SPARE_DATABASE=$(BUILD_DIR)/final.odb SPARE_MAP=$(BUILD_DIR)/handoff/spare_map.csv \
	            $(OPENROAD) -no_init -no_splash -exit -threads 3 tools/spare_check.tcl > $(LOGS)/8_handoff_spares.txt 2>&1 || \
	            { cat $(LOGS)/8_handoff_spares.txt; exit 1; }; } && \
	        cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/handoff/$(DESIGN).gds && \
	        python3 tools/handoff_lef.py $(BUILD_DIR)/reports/handoff_abstract.lef $(BUILD_DIR)/reports/handoff_outline.txt \
	            $(BUILD_DIR)/handoff/$(DESIGN).lef && \
	        { python3 tools/check_handoff.py --handoff $(BUILD_DIR)/handoff --outline $(BUILD_DIR)/reports/handoff_outline.txt \
	            --gds $(BUILD_DIR)/final.gds --macro-lef $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	            --macro-lib $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib > $(LOGS)/8_handoff_check.txt 2>&1; \
	        status=$$?; cat $(LOGS)/8_handoff_check.txt; exit $$status; }'

pictures: eco
	$(PYTHON_EXE) tools/layout_image.py $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/layout.png 1200
	$(PYTHON_EXE) tools/congestion_image.py $(BUILD_DIR)/final.def $(BUILD_DIR)/reports/floorplan.txt \
	    $(BUILD_DIR)/reports/congestion.png 800

ci-flow: gpl

clean:
	rm -rf $(BUILD_DIR) $(KIT_DIR)

include flow/project.mk
include flow/checks.mk
-include tb/bench.mk
-include formal/formal.mk
-include flow/handoff.mk
include flow/repeat.mk
