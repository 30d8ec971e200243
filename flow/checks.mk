CHECK_DATABASE ?= $(LAYOUT_DIR)/final.odb
CHECK_NETLIST ?= $(LAYOUT_DIR)/synth.v
CHECK_PRE_TREE_DATABASE ?= $(BUILD_DIR)/3_place.odb
CHECK_GDS ?= $(LAYOUT_DIR)/final.gds
CHECK_DEF ?= $(LAYOUT_DIR)/final.def
TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
ANTENNA_GDS = $(PYTHON_EXE) tools/check_antenna_gds.py --top $(DESIGN) --tech-lef $(TECH_LEF) \
    --lef $(KIT_DIR)/sky130_fd_sc_hd.lef --lef $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
CHECKS_DIR ?= build/checks
CHECK_PYTHON ?= python3
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads 3
# spares that a metal change has connected, one name a line (none in a layout of its own)
SPARE_USED ?=
SRAM_MODEL = $(KIT_DIR)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: checks check-floorplan check-scan check-fourstate check-clocks check-routed check-spares \
    check-reset-domains check-antenna-gds check-faults fault-antenna-stub fault-cell-antenna fault-512x32 fault-break-chain fault-tied-reset fault-no-tree fault-unrouted \
    fault-spare-tie fault-spare-group fault-spare-unlisted fault-reset-crossing

checks: check-floorplan check-scan check-fourstate check-clocks check-routed check-spares check-reset-domains \
    check-antenna-gds

check-faults: fault-antenna-stub fault-cell-antenna fault-512x32 fault-break-chain fault-tied-reset fault-no-tree fault-unrouted \
    fault-spare-tie fault-spare-group fault-spare-unlisted fault-reset-crossing

check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PYTHON) tools/check_floorplan.py --layout $(CHECK_DATABASE) --netlist $(CHECK_NETLIST) > $(CHECKS_DIR)/floorplan.txt 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/floorplan.txt; exit $$status

check-scan:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PYTHON) tools/scan_shift.py $(CHECK_DATABASE) --work $(CHECKS_DIR)/scan > $(CHECKS_DIR)/scan.txt 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/scan.txt; exit $$status

check-fourstate:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PYTHON) tools/four_state.py $(CHECK_NETLIST) --sram-model $(SRAM_MODEL) --work $(CHECKS_DIR)/four_state \
	    > $(CHECKS_DIR)/four_state.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/four_state.txt; exit $$status

check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@CLOCK_DATABASE=$(CHECK_DATABASE) $(CHECK_OPENROAD) tools/clock_report.tcl > $(CHECKS_DIR)/clocks.log 2>&1; \
	    status=$$?; grep -v STA-1140 $(CHECKS_DIR)/clocks.log > $(CHECKS_DIR)/clocks.txt; \
	    cat $(CHECKS_DIR)/clocks.txt; exit $$status

check-routed:
	@mkdir -p $(CHECKS_DIR)
	@ROUTED_DATABASE=$(CHECK_DATABASE) $(CHECK_OPENROAD) tools/check_routed.tcl > $(CHECKS_DIR)/routed.log 2>&1; \
	    status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(CHECKS_DIR)/routed.log \
	    > $(CHECKS_DIR)/routed.txt; cat $(CHECKS_DIR)/routed.txt; exit $$status

check-spares:
	@mkdir -p $(CHECKS_DIR)
	@SPARE_DATABASE=$(CHECK_DATABASE) SPARE_MAP=$(CHECKS_DIR)/spare_map.csv SPARE_USED=$(SPARE_USED) \
	    $(CHECK_OPENROAD) tools/spare_check.tcl > $(CHECKS_DIR)/spares.txt 2>&1; status=$$?; \
	    cat $(CHECKS_DIR)/spares.txt; exit $$status

check-reset-domains:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PYTHON) tools/reset_domains.py --design design.json --waivers flow/reset_waivers.txt \
	    --work $(CHECKS_DIR)/reset_domains > $(CHECKS_DIR)/reset_domains.txt 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/reset_domains.txt; exit $$status

# the antenna rules on the GDS, with the metal, gates and diffusion inside the SRAMs and the cells
check-antenna-gds:
	@mkdir -p $(CHECKS_DIR)
	@$(ANTENNA_GDS) --gds $(CHECK_GDS) --def $(CHECK_DEF) --report $(CHECKS_DIR)/antenna_gds.txt \
	    > $(CHECKS_DIR)/antenna_gds.log 2>&1; status=$$?; cat $(CHECKS_DIR)/antenna_gds.txt 2>/dev/null || \
	    tail -20 $(CHECKS_DIR)/antenna_gds.log; exit $$status

# Each fault target passes only when its check fails on the planted fault, on the row that the fault targets.
# The antenna fault is a 3 mm met3 stub on an input port, outside the die; the violation must name its net.
fault-antenna-stub:
	@mkdir -p $(CHECKS_DIR)/faults
	@$(PYTHON_EXE) tests/faults/antenna_stub.py $(CHECK_DEF) $(CHECK_GDS) $(CHECKS_DIR)/faults/antenna_stub.gds \
	    > $(CHECKS_DIR)/faults/antenna_stub_net.txt
	@if $(ANTENNA_GDS) --gds $(CHECKS_DIR)/faults/antenna_stub.gds --def $(CHECK_DEF) \
	    --report $(CHECKS_DIR)/faults/antenna_stub.txt > $(CHECKS_DIR)/faults/antenna_stub.log 2>&1; then \
	    cat $(CHECKS_DIR)/faults/antenna_stub.txt; echo "fault-antenna-stub: the antenna check passed a 3 mm stub"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/antenna_stub_net.txt $(CHECKS_DIR)/faults/antenna_stub.txt
	@net=$$(tail -1 $(CHECKS_DIR)/faults/antenna_stub_net.txt); \
	    grep -Fq "  met3: net $$net," $(CHECKS_DIR)/faults/antenna_stub.txt
	@grep -q '^met3+via3  *FAIL ' $(CHECKS_DIR)/faults/antenna_stub.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/antenna_stub.txt)" = "ANTENNA FAIL"

# The kit's own cell LEF, with the diode's gate area, must fail the trace of the cells' layout on that pin.
fault-cell-antenna:
	@mkdir -p $(CHECKS_DIR)/faults
	@if $(CHECK_PYTHON) tools/cell_antenna.py --gds $(CELL_SOURCE)/gds/sky130_fd_sc_hd.gds \
	    --lef $(CELL_SOURCE)/lef/sky130_fd_sc_hd.lef > $(CHECKS_DIR)/faults/cell_antenna.txt 2>&1; then \
	    cat $(CHECKS_DIR)/faults/cell_antenna.txt; echo "fault-cell-antenna: the trace passed the kit's diode"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/cell_antenna.txt
	@grep -q '^FAIL sky130_fd_sc_hd__diode_2/DIODE: ANTENNAGATEAREA 0.4347, gate area in the layout 0.0000$$' \
	    $(CHECKS_DIR)/faults/cell_antenna.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/cell_antenna.txt)" = "CELL ANTENNA FAIL"

fault-512x32:
	@sh tests/faults/plant_512x32.sh $(CHECK_NETLIST) $(CHECKS_DIR)/faults/synth_512x32.v
	@if $(CHECK_PYTHON) tools/check_floorplan.py --layout $(CHECK_DATABASE) --netlist $(CHECKS_DIR)/faults/synth_512x32.v \
	    > $(CHECKS_DIR)/faults/floorplan_512x32.txt 2>&1; then cat $(CHECKS_DIR)/faults/floorplan_512x32.txt; \
	    echo "fault-512x32: the floorplan check passed the planted 512x32 macro"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/floorplan_512x32.txt
	@grep -q '^no 512x32 macro  *FAIL' $(CHECKS_DIR)/faults/floorplan_512x32.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/floorplan_512x32.txt)" = "FLOORPLAN FAIL"

fault-break-chain:
	@sh tests/faults/break_chain.sh $(CHECK_DATABASE) $(CHECKS_DIR)/faults/break_chain.v
	@if $(CHECK_PYTHON) tools/scan_shift.py $(CHECK_DATABASE) --netlist $(CHECKS_DIR)/faults/break_chain.v \
	    --work $(CHECKS_DIR)/faults/scan > $(CHECKS_DIR)/faults/scan_break_chain.txt 2>&1; then \
	    cat $(CHECKS_DIR)/faults/scan_break_chain.txt; echo "fault-break-chain: the scan check passed a broken chain"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/scan_break_chain.txt
	@grep -q '^scan_in\[2\] .* FAIL ' $(CHECKS_DIR)/faults/scan_break_chain.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/scan_break_chain.txt)" = "SCAN FAIL"

fault-tied-reset:
	@sh tests/faults/tie_off_reset.sh $(CHECK_NETLIST) $(CHECKS_DIR)/faults/synth_tied_reset.v
	@if $(CHECK_PYTHON) tools/four_state.py $(CHECKS_DIR)/faults/synth_tied_reset.v --sram-model $(SRAM_MODEL) \
	    --work $(CHECKS_DIR)/faults/four_state > $(CHECKS_DIR)/faults/four_state_tied_reset.txt 2>&1; then \
	    cat $(CHECKS_DIR)/faults/four_state_tied_reset.txt; echo "fault-tied-reset: the four-state check passed a tied-off reset"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/four_state_tied_reset.txt
	@grep -q '^hub_mode  *control  FAIL ' $(CHECKS_DIR)/faults/four_state_tied_reset.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/four_state_tied_reset.txt)" = "FOURSTATE FAIL"

# The database before the clock tree stands in for a clock without a tree.
fault-no-tree:
	@mkdir -p $(CHECKS_DIR)/faults
	@if CLOCK_DATABASE=$(CHECK_PRE_TREE_DATABASE) $(CHECK_OPENROAD) tools/clock_report.tcl \
	    > $(CHECKS_DIR)/faults/clocks_no_tree.log 2>&1; then tail -20 $(CHECKS_DIR)/faults/clocks_no_tree.log; \
	    echo "fault-no-tree: the clock report passed a database without a tree"; exit 1; fi
	@grep -v STA-1140 $(CHECKS_DIR)/faults/clocks_no_tree.log > $(CHECKS_DIR)/faults/clocks_no_tree.txt
	@cat $(CHECKS_DIR)/faults/clocks_no_tree.txt
	@grep -q '^clock_report: core_clk has no tree' $(CHECKS_DIR)/faults/clocks_no_tree.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/clocks_no_tree.txt)" = "CLOCKS FAIL"

# The planted fault removes the wire of one routed signal net.
fault-unrouted:
	@mkdir -p $(CHECKS_DIR)/faults
	@if ROUTED_DATABASE=$(CHECK_DATABASE) ROUTED_FAULT=1 $(CHECK_OPENROAD) tools/check_routed.tcl \
	    > $(CHECKS_DIR)/faults/routed_unrouted.log 2>&1; then tail -5 $(CHECKS_DIR)/faults/routed_unrouted.log; \
	    echo "fault-unrouted: the routing check passed a net without a wire"; exit 1; fi
	@grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(CHECKS_DIR)/faults/routed_unrouted.log \
	    > $(CHECKS_DIR)/faults/routed_unrouted.txt
	@cat $(CHECKS_DIR)/faults/routed_unrouted.txt
	@grep -q '^unrouted .* FAIL$$' $(CHECKS_DIR)/faults/routed_unrouted.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/routed_unrouted.txt)" = "ROUTED FAIL"

# The spare check plants its faults in memory, with the same list of used spares as check-spares: an
# open input of an unused nand2, spare_east_0 deleted, which shows as a gap in the east groups' numbers,
# and a used spare left off the list. The check names the spare that it picks for the tie and unlisted
# faults, and the ties or outputs item must name it.
fault-spare-tie:
	@mkdir -p $(CHECKS_DIR)/faults
	@if SPARE_DATABASE=$(CHECK_DATABASE) SPARE_USED=$(SPARE_USED) SPARE_FAULT=tie \
	    $(CHECK_OPENROAD) tools/spare_check.tcl > $(CHECKS_DIR)/faults/spares_tie.txt 2>&1; then \
	    cat $(CHECKS_DIR)/faults/spares_tie.txt; echo "fault-spare-tie: the spare check passed an open spare input"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/spares_tie.txt
	@victim=$$(sed -n 's|^spare_check: planted fault, \(spare_[a-z0-9_]*\)/A disconnected$$|\1|p' \
	    $(CHECKS_DIR)/faults/spares_tie.txt); \
	    test -n "$$victim" && grep -q "^ties  *FAIL .*$$victim/A on no net" $(CHECKS_DIR)/faults/spares_tie.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/spares_tie.txt)" = "SPARES FAIL"

fault-spare-group:
	@mkdir -p $(CHECKS_DIR)/faults
	@if SPARE_DATABASE=$(CHECK_DATABASE) SPARE_USED=$(SPARE_USED) SPARE_FAULT=group \
	    $(CHECK_OPENROAD) tools/spare_check.tcl > $(CHECKS_DIR)/faults/spares_group.txt 2>&1; then \
	    cat $(CHECKS_DIR)/faults/spares_group.txt; echo "fault-spare-group: the spare check passed a missing group"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/spares_group.txt
	@grep -q '^groups  *FAIL .*spare_east_0 missing' $(CHECKS_DIR)/faults/spares_group.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/spares_group.txt)" = "SPARES FAIL"

fault-spare-unlisted:
	@mkdir -p $(CHECKS_DIR)/faults
	@if SPARE_DATABASE=$(CHECK_DATABASE) SPARE_USED=$(SPARE_USED) SPARE_FAULT=unlisted \
	    $(CHECK_OPENROAD) tools/spare_check.tcl > $(CHECKS_DIR)/faults/spares_unlisted.txt 2>&1; then \
	    cat $(CHECKS_DIR)/faults/spares_unlisted.txt; \
	    echo "fault-spare-unlisted: the spare check passed a used spare missing from the list"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/spares_unlisted.txt
	@victim=$$(sed -n 's|^spare_check: planted fault, \(spare_[a-z0-9_]*\) .*|\1|p' $(CHECKS_DIR)/faults/spares_unlisted.txt); \
	    test -n "$$victim" && grep -Eq "^(ties|outputs) +FAIL .*$$victim[/ ]" $(CHECKS_DIR)/faults/spares_unlisted.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/spares_unlisted.txt)" = "SPARES FAIL"

# The planted fault gives the ring node's commit toggle the node reset, so that a ring reset
# changes it while the core's commit synchronizer samples it.
fault-reset-crossing:
	@sh tests/faults/reset_crossing.sh design.json $(CHECKS_DIR)/faults/reset_crossing
	@if $(CHECK_PYTHON) tools/reset_domains.py --design $(CHECKS_DIR)/faults/reset_crossing/design.json \
	    --waivers flow/reset_waivers.txt --work $(CHECKS_DIR)/faults/reset_domains \
	    > $(CHECKS_DIR)/faults/reset_crossing.txt 2>&1; then cat $(CHECKS_DIR)/faults/reset_crossing.txt; \
	    echo "fault-reset-crossing: the reset-domain check passed a ring reset on the commit toggle"; exit 1; fi
	@cat $(CHECKS_DIR)/faults/reset_crossing.txt
	@grep -q '^  u_ring.commit_toggle -> u_registers.u_commit_sync.stage1  FAIL$$' $(CHECKS_DIR)/faults/reset_crossing.txt
	@test "$$(tail -1 $(CHECKS_DIR)/faults/reset_crossing.txt)" = "RESET DOMAINS FAIL"
