TB_BUILD ?= build/tb
VERILATOR ?= verilator
NETLIST ?= $(LAYOUT_DIR)/final.v
TB_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TB_SOURCES = tb/rtx_tb_probe.sv tb/rtx_tb_model.sv tb/sram_model.v tb/barnstaple_rtx_tb.sv
TB_RUNS = python3 tb/bench_runs.py run
TB_PHASES = 0 1 2 3
TB_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-ZERODLY -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= --top-module barnstaple_rtx_tb --output-split-cfuncs 2000 \
    -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# RTL from a named commit when TB_COMMIT is set, else from RTL_DIR
ifdef TB_COMMIT
TB_RTL_DIR = $(TB_BUILD)/source/$(TB_COMMIT)/rtl
TB_SOURCE = RTL of commit $(TB_COMMIT)
else
TB_RTL_DIR = $(RTL_DIR)
TB_SOURCE = RTL of the working tree
endif
TB_RTL = $(shell sed -n 's/^ *"\(rtl\/[^"]*\)",\{0,1\}$$/\1/p' design.json | sed 's|^rtl/|$(TB_RTL_DIR)/|')
TB_TAG = $(if $(TB_COMMIT),$(TB_COMMIT),tree)
TB_RTL_BINARY = $(TB_BUILD)/rtl/$(TB_TAG)/Vbarnstaple_rtx_tb
TB_NETLIST_BINARY = $(TB_BUILD)/netlist/obj/Vbarnstaple_rtx_tb

.PHONY: bench-build bench-long bench-ring-slow bench-superframe-shortest bench-command-timing bench-reset-transfer \
    bench-sign-off-runs measure-rtl measure-netlist measured-results measure-fault bench-netlist-format netlist-identity \
    bench-reset-edges bench-reset-edges-fault

$(TB_BUILD)/source/%/rtl/barnstaple_rtx.v:
	@mkdir -p $(TB_BUILD)/source/$*
	git archive $* rtl | tar -x -C $(TB_BUILD)/source/$*

$(TB_RTL_BINARY): $(TB_SOURCES) $(if $(TB_COMMIT),$(TB_RTL_DIR)/barnstaple_rtx.v,$(TB_RTL))
	@mkdir -p $(dir $@)
	$(VERILATOR) $(TB_FLAGS) -Mdir $(dir $@) $(TB_SOURCES) $(TB_RTL) $(TB_CELLS)/primitives.v $(TB_CELLS)/sky130_fd_sc_hd.v \
	    > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

bench-build: $(TB_RTL_BINARY)

# full-length forms of the sign-off runs
bench-long: $(TB_RTL_BINARY)
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/long/$(TB_TAG) "+test=modcod +frames=full" "+test=superframe +length=plan" \
	    "+test=longpacket +words=16384"

# ring writes refused for a late acknowledge, with the core clock slowed
bench-ring-slow: $(TB_RTL_BINARY)
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/ring_slow/$(TB_TAG) "+test=ring_slow +slow_ns=200"

# bursts in three superframes of the shortest length, and lengths below it refused
bench-superframe-shortest: $(TB_RTL_BINARY)
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/superframe_shortest/$(TB_TAG) "+test=superframe +length=shortest"

# commands at the edge of a frame start or slot launch, at the minimum notice, and across a re-phase
bench-command-timing: $(TB_RTL_BINARY)
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/command_timing/$(TB_TAG) "+test=command_edge" "+test=notice_bound" \
	    "+test=rephase"

# core resets 1 ns before an axis_clk edge, with the master seeing s_axis_tready 2 ns late
bench-reset-transfer: $(TB_RTL_BINARY)
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/reset_transfer/$(TB_TAG) "+test=reset_transfer"

# edge counts after each reset rises (tb/rtx_reset_edges_tb.sv), on the RTL only
TB_EDGES_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-ZERODLY -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= --top-module rtx_reset_edges_tb -j 2 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
TB_EDGES_SOURCES = tb/rtx_tb_probe.sv tb/sram_model.v tb/rtx_reset_edges_tb.sv
TB_EDGES_BINARY = $(TB_BUILD)/reset_edges/$(TB_TAG)/Vrtx_reset_edges_tb
TB_EDGES_SEEDS = 1 2 3

$(TB_EDGES_BINARY): $(TB_EDGES_SOURCES) $(if $(TB_COMMIT),$(TB_RTL_DIR)/barnstaple_rtx.v,$(TB_RTL))
	@mkdir -p $(dir $@)
	$(VERILATOR) $(TB_EDGES_FLAGS) -Mdir $(dir $@) $(TB_EDGES_SOURCES) $(TB_RTL) $(TB_CELLS)/primitives.v \
	    $(TB_CELLS)/sky130_fd_sc_hd.v > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

bench-reset-edges: $(TB_EDGES_BINARY)
	@for seed in $(TB_EDGES_SEEDS); do \
	    $< +seed=$$seed > $(dir $<)seed_$$seed.log 2>&1; status=$$?; \
	    grep -E '^(MISS|reset edges:)' $(dir $<)seed_$$seed.log; \
	    if [ $$status -ne 0 ] || [ "$$(grep -c '^RESET EDGES PASS$$' $(dir $<)seed_$$seed.log)" != 1 ]; then \
	        echo "bench-reset-edges: seed $$seed failed ($(TB_SOURCE), exit $$status)"; exit 1; fi; \
	done; echo "bench-reset-edges: passed, seeds $(TB_EDGES_SEEDS), $(TB_SOURCE)"

# must fail on RTL whose reset synchronizers have lost their second stage
TB_EDGES_FAULT = $(TB_BUILD)/reset_edges_fault
bench-reset-edges-fault:
	@rm -rf $(TB_EDGES_FAULT) && mkdir -p $(TB_EDGES_FAULT)/rtl
	@cp $(TB_RTL) $(TB_EDGES_FAULT)/rtl/
	@sed -i 's/stage2 <= stage1;/stage2 <= 1'"'"'b1;/' $(TB_EDGES_FAULT)/rtl/rtx_reset_sync.v
	@test "$$(grep -c "stage2 <= 1'b1;" $(TB_EDGES_FAULT)/rtl/rtx_reset_sync.v)" = 2
	@if $(MAKE) --no-print-directory bench-reset-edges RTL_DIR=$(abspath $(TB_EDGES_FAULT))/rtl TB_BUILD=$(TB_EDGES_FAULT)/build \
	    > $(TB_EDGES_FAULT)/run.log 2>&1; then tail -5 $(TB_EDGES_FAULT)/run.log; \
	    echo "bench-reset-edges-fault: the bench passed one-stage reset synchronizers"; exit 1; fi
	@grep -m 3 '^MISS' $(TB_EDGES_FAULT)/run.log
	@grep -q '^MISS command sampled at core_clk edge 2 after core_rst_n rises taken$$' $(TB_EDGES_FAULT)/run.log
	@echo "bench-reset-edges-fault: the bench failed on one-stage reset synchronizers, as it must"

# the design.json runs on this build, for their times
bench-sign-off-runs: $(TB_RTL_BINARY)
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/sign_off_runs/$(TB_TAG) $(shell python3 -c 'import json; \
	    print(" ".join(chr(34) + run + chr(34) for run in json.load(open("design.json"))["bench"]["plusargs"]))')

measure-rtl: $(TB_RTL_BINARY)
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/measure/rtl/$(TB_TAG) --measure --source "$(TB_SOURCE)" \
	    $(foreach phase,$(TB_PHASES),"+test=measure +phase=$(phase)")

# the netlist binary is built again when NETLIST names another file or the file changes
$(TB_BUILD)/netlist/netlist.id: netlist-identity
	@mkdir -p $(dir $@)
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@echo "$(abspath $(NETLIST)) $$(md5sum < $(NETLIST) | cut -c1-32)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the routed netlist with the kit's cell models, zero delay, and the bench's SRAM model
$(TB_BUILD)/netlist/logic.v: $(NETLIST) $(TB_BUILD)/netlist/netlist.id
	@mkdir -p $(dir $@)
	grep -v -E '^ *sky130_(fd|ef)_sc_hd__(fill|tapvpwrvgnd|decap|diode)_[0-9]+ +[^ ]+ +\(.*\);$$' $< > $@
	@echo "$(NETLIST) $$(md5sum < $< | cut -c1-32) $$(date -u -r $< '+%Y-%m-%d %H:%M UTC')" > $(TB_BUILD)/netlist/source.txt

TB_SEQUENTIAL = sdfrtp|sdfstp|sdfxtp|sdlclkp

$(TB_BUILD)/netlist/cells.v: $(TB_CELLS)/sky130_fd_sc_hd.v
	@mkdir -p $(dir $@)
	awk '/^module sky130_fd_sc_hd__($(TB_SEQUENTIAL))_[0-9]+ /{skip = 1} !skip {print} /^endmodule/{skip = 0}' $< > $@

$(TB_NETLIST_BINARY): $(TB_SOURCES) tb/sequential_cells.v $(TB_BUILD)/netlist/logic.v $(TB_BUILD)/netlist/cells.v
	@mkdir -p $(dir $@)
	$(VERILATOR) $(TB_FLAGS) -Mdir $(dir $@) $(TB_SOURCES) $(TB_BUILD)/netlist/logic.v tb/sequential_cells.v \
	    $(TB_CELLS)/primitives.v $(TB_BUILD)/netlist/cells.v > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

measure-netlist: $(TB_NETLIST_BINARY)
	read netlist md5 written < $(TB_BUILD)/netlist/source.txt; \
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/measure/netlist --measure \
	    --source "$$netlist, md5 $$md5, written $$written$(if $(NETLIST_SOURCE),; $(NETLIST_SOURCE))" \
	    $(foreach phase,$(TB_PHASES),"+test=measure +phase=$(phase)")

# the DAC format and register runs on a netlist, NETLIST=<file> for another one than the flow's
# Both check the format through the ports and register reads only, so the format flip-flop may be any cell.
bench-netlist-format: $(TB_NETLIST_BINARY)
	@cat $(TB_BUILD)/netlist/source.txt
	$(TB_RUNS) --binary $< --logs $(TB_BUILD)/netlist_format "+test=format" "+test=registers"

measured-results:
	python3 tb/bench_runs.py table --rtl $(TB_BUILD)/measure/rtl/$(TB_TAG)/measured.txt \
	    --netlist $(TB_BUILD)/measure/netlist/measured.txt --output runs/measured_results.rst

# the measurement check must fail on a latency one cycle over its bound
measure-fault:
	@rm -rf $(TB_BUILD)/measure/fault && mkdir -p $(TB_BUILD)/measure/fault
	@cp $(TB_BUILD)/measure/rtl/$(TB_TAG)/*.log $(TB_BUILD)/measure/fault/
	@sed -i '0,/^MEASURE modcod 0x13 phase 2 latency 12 /s//MEASURE modcod 0x13 phase 2 latency 13 /' \
	    '$(TB_BUILD)/measure/fault/test=measure,phase=2.log'
	@if python3 tb/bench_runs.py check --logs $(TB_BUILD)/measure/fault > $(TB_BUILD)/measure/fault/check.txt; then \
	    cat $(TB_BUILD)/measure/fault/check.txt; echo "measure-fault: the check passed a latency of 13 cycles"; exit 1; fi
	@cat $(TB_BUILD)/measure/fault/check.txt
	@grep -q '^measure: modcod 0x13 phase 2: latency 13 over 12 cycles$$' $(TB_BUILD)/measure/fault/check.txt
