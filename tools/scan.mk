# Scan chains and shift simulation of the placed or routed netlist

SCAN_DIR := build/scan
SCAN_THREADS := 3
SCAN_SEED ?= 1
SCAN_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LEFS = $(SCAN_PLATFORM)/lef/sg13g2_tech.lef $(SCAN_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(SCAN_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	$(SCAN_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
SCAN_SRAM_MODELS = $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
SCAN_CELL_MODELS = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SCAN_SRAM_MODELS)

# Netlist
# The newest routed netlist or DEF, else the placed DEF. A DEF is written
# out as Verilog first.
SCAN_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/cwd_rx
SCAN_ROUTED = $(wildcard build/route/*.v build/route/final.def $(SCAN_RESULTS)/*/6_final.v $(SCAN_RESULTS)/*/6_final.def)
NETLIST ?= $(if $(SCAN_ROUTED),$(shell ls -t $(SCAN_ROUTED) | head -1),$(FLOW_DIR)/place.def)
SCAN_VERILOG = $(if $(filter %.def,$(NETLIST)),$(SCAN_DIR)/$(basename $(notdir $(NETLIST))).v,$(NETLIST))

scan_trace = SCAN_LEFS="$(SCAN_LEFS)" $(LAYPNR) -exit scripts/scan_chains.tcl

# A file from the layout is named by its full path, so that make takes it
# as it stands and never starts a layout stage for it.
ifneq ($(filter %.def,$(NETLIST)),)
$(SCAN_VERILOG): $(abspath $(NETLIST)) scripts/scan_chains.tcl
	@mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(NETLIST) SCAN_NETLIST_OUT=$@ SCAN_CHAINS_OUT=$(SCAN_DIR)/def_chains.txt $(scan_trace) \
		> $(SCAN_DIR)/def_netlist.log 2>&1 || (grep -E "^FAIL|ERROR" $(SCAN_DIR)/def_netlist.log; exit 1)
endif

# Chains
.PHONY: scan-chains
scan-chains: $(SCAN_DIR)/chains.txt
$(SCAN_DIR)/chains.txt: $(if $(filter $(SCAN_DIR)/%,$(SCAN_VERILOG)),$(SCAN_VERILOG),$(abspath $(SCAN_VERILOG))) \
		scripts/scan_chains.tcl FORCE
	@mkdir -p $(SCAN_DIR)
	@echo "netlist $(NETLIST)"
	@SCAN_NETLIST=$(SCAN_VERILOG) SCAN_CHAINS_OUT=$@ $(scan_trace) > $(SCAN_DIR)/chains.log 2>&1; status=$$?; \
		grep -E "^(FAIL|chain |[0-9]+ chains)" $(SCAN_DIR)/chains.log; \
		if [ $$status -ne 0 ]; then rm -f $@; echo "SCAN FAIL"; exit 1; fi

# Simulation in four states with the kit's cell models
# Poppy exits 0 after $finish, so the verdict is the log's last line.
# run_scan_sim NAME, NETLIST
define run_scan_sim
	poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) --seed $(SCAN_SEED) \
		--top cwd_rx_scan_tb $(SCAN_CELL_MODELS) $(2) tb/cwd_rx_scan_tb.sv \
		+chains=$(SCAN_DIR)/chains.txt +seed=$(SCAN_SEED) > $(SCAN_DIR)/$(1).log 2>&1; \
		echo $$? > $(SCAN_DIR)/$(1).status
endef

.PHONY: scan-sim
scan-sim: $(SCAN_DIR)/chains.txt
	$(call run_scan_sim,sim,$(SCAN_VERILOG))
	@grep -E "^(ERROR|chain|bank|SCAN)" $(SCAN_DIR)/sim.log | head -40
	@verdict=$$(tail -1 $(SCAN_DIR)/sim.log); \
		if [ "$$verdict" != "SCAN PASS" ] || [ "$$(cat $(SCAN_DIR)/sim.status)" != 0 ]; then \
			[ "$$verdict" = "SCAN FAIL" ] || { tail -5 $(SCAN_DIR)/sim.log; echo "SCAN FAIL"; }; exit 1; fi

# Broken chain
# A copy of the netlist has the scan data pin of one flop in the middle of
# chain 3 tied low. The simulation keeps the intact chain file and must end
# in SCAN FAIL, and this target fails if it does not.
SCAN_BROKEN_CHAIN := 3
SCAN_BROKEN_POSITION := 300
.PHONY: scan-sim-broken
scan-sim-broken: $(SCAN_DIR)/chains.txt
	@flop=$$(sed -n '/^\/\/ chain $(SCAN_BROKEN_CHAIN) /,$$p' $(SCAN_DIR)/chains.txt \
		| awk '$$2 == $(SCAN_BROKEN_POSITION) { print $$3; exit }' | tr -d '\\'); \
	echo "tying SCD of $$flop low"; \
	awk -v flop="\\$$flop " 'index($$0, flop) { found = 1 } \
		found && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'\''b0)"); found = 0 } { print }' \
		$(SCAN_VERILOG) > $(SCAN_DIR)/broken.v
	@diff $(SCAN_VERILOG) $(SCAN_DIR)/broken.v || true
	$(call run_scan_sim,sim_broken,$(SCAN_DIR)/broken.v)
	@grep -E "^(ERROR|chain|bank|SCAN)" $(SCAN_DIR)/sim_broken.log | head -40
	@if [ "$$(tail -1 $(SCAN_DIR)/sim_broken.log)" != "SCAN FAIL" ]; then \
		echo "the scan simulation did not fail on a broken chain"; exit 1; fi

# Cross-check in Verilator
# Verilator runs IHP's netlists only with cell models read from Liberty,
# and those leave out the clock gate, which the testbench then adds. Flops
# without reset and unwritten SRAM words start random instead of unknown.
# The build takes about two minutes.
.PHONY: scan-sim-verilator
scan-sim-verilator: $(SCAN_DIR)/chains.txt
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		write_verilog -noattr $(SCAN_DIR)/liberty_cells.v" > $(SCAN_DIR)/liberty_cells.log 2>&1
	rm -rf $(SCAN_DIR)/obj_verilator
	verilator --binary --timing -j $(SCAN_THREADS) -CFLAGS -O0 --top-module cwd_rx_scan_tb \
		+define+FUNCTIONAL +define+LIBERTY_CELLS --timescale 1ns/1ps --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
		-Mdir $(SCAN_DIR)/obj_verilator $(SCAN_DIR)/liberty_cells.v $(SCAN_SRAM_MODELS) $(SCAN_VERILOG) \
		tb/cwd_rx_scan_tb.sv > $(SCAN_DIR)/verilator_build.log 2>&1 || (tail -30 $(SCAN_DIR)/verilator_build.log; exit 1)
	$(SCAN_DIR)/obj_verilator/Vcwd_rx_scan_tb +chains=$(SCAN_DIR)/chains.txt +seed=$(SCAN_SEED) \
		+verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_DIR)/sim_verilator.log 2>&1
	@grep -E "^(ERROR|chain|bank|SCAN)" $(SCAN_DIR)/sim_verilator.log | head -40
	@grep -qx "SCAN PASS" $(SCAN_DIR)/sim_verilator.log || \
		{ grep -qx "SCAN FAIL" $(SCAN_DIR)/sim_verilator.log || echo "SCAN FAIL"; exit 1; }
