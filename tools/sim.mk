# NETLIST SIMULATION
# Poppy runs the scan shift flush and the four-state reset check on the
# netlists written from each level's latest layout stage. The kit's cell
# models come as RVT only; scripts/netsim_cells.py makes the LVT and SLVT
# copies at run time, with a clock-to-output delay on the sequential cells.

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIM ?= poppy
SIM_THREADS ?= 4
NETLIST_TOOL ?= openroad
PNR_MODULE ?= build/pnr/d2d_module
PNR_ADAPTER ?= build/pnr/d2d_adapter
OWN_MODULE ?= $(PNR_MODULE)
OWN_ADAPTER ?= $(PNR_ADAPTER)

NETSIM_DIR ?= build/netsim
NETSIM_CELLS := $(foreach vt,R L SL,$(NETSIM_DIR)/cells/asap7_$(vt).v)
NETSIM_MACROS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v
NETSIM_OPTIONS = --timescale 1ns/10ps -nospecify --threads $(SIM_THREADS)

# The latest stage with a DEF; from a clean build, the stage that the
# layout rules reach first for the level.
netsim_stage = $(or $(notdir $(basename $(lastword $(wildcard $(foreach stage,3_place 4_cts 6_final,$(1)/$(stage).def))))),$(2))
NETSIM_MODULE_STAGE ?= $(call netsim_stage,$(OWN_MODULE),6_final)
NETSIM_ADAPTER_STAGE ?= $(call netsim_stage,$(OWN_ADAPTER),3_place)

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

# CELL MODELS AND NETLISTS
$(NETSIM_CELLS) &: scripts/netsim_cells.py
	$(PYTHON) scripts/netsim_cells.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(NETSIM_DIR)/cells

$(eval $(call content_stamp,NETSIM_DIR_d2d_module_v,$(OWN_MODULE)/$(NETSIM_MODULE_STAGE).odb scripts/write_netlist.tcl))
$(NETSIM_DIR)/d2d_module.v: $(STAMP_DIR)/NETSIM_DIR_d2d_module_v.md5
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(OWN_MODULE)/$(NETSIM_MODULE_STAGE).def NETLIST_OUT=$@ \
	  $(NETLIST_TOOL) -no_init -exit scripts/write_netlist.tcl > $(NETSIM_DIR)/netlist_module.log 2>&1 \
	  || { tail -20 $(NETSIM_DIR)/netlist_module.log; exit 1; }

$(eval $(call content_stamp,NETSIM_DIR_d2d_adapter_v,$(OWN_ADAPTER)/$(NETSIM_ADAPTER_STAGE).odb $(OWN_MODULE)/d2d_module_SS.lib scripts/write_netlist.tcl))
$(NETSIM_DIR)/d2d_adapter.v: $(STAMP_DIR)/NETSIM_DIR_d2d_adapter_v.md5
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(OWN_ADAPTER)/$(NETSIM_ADAPTER_STAGE).def PARTITION_LEF=$(OWN_MODULE)/d2d_module.lef \
	  NETLIST_OUT=$@ $(NETLIST_TOOL) -no_init -exit scripts/write_netlist.tcl > $(NETSIM_DIR)/netlist_adapter.log 2>&1 \
	  || { tail -20 $(NETSIM_DIR)/netlist_adapter.log; exit 1; }

# Chain lengths and polarity from the chain reports of the scan step
$(eval $(call content_stamp,NETSIM_DIR_d2d_module_scan_expect_svh,$(OWN_MODULE)/scan_chains.txt scripts/scan_expect.py))
$(NETSIM_DIR)/d2d_module/scan_expect.svh: $(STAMP_DIR)/NETSIM_DIR_d2d_module_scan_expect_svh.md5
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_expect.py --chains $(OWN_MODULE)/scan_chains.txt --out $@

$(eval $(call content_stamp,NETSIM_DIR_d2d_adapter_scan_expect_svh,$(OWN_MODULE)/scan_chains.txt $(OWN_ADAPTER)/scan_chains.txt scripts/scan_expect.py))
$(NETSIM_DIR)/d2d_adapter/scan_expect.svh: $(STAMP_DIR)/NETSIM_DIR_d2d_adapter_scan_expect_svh.md5
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_expect.py --chains $(OWN_ADAPTER)/scan_chains.txt \
	  --partition-chains $(OWN_MODULE)/scan_chains.txt --out $@

NETSIM_MODULE_FILES = $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_DIR)/d2d_module.v
NETSIM_ADAPTER_FILES = $(NETSIM_MODULE_FILES) $(NETSIM_DIR)/d2d_adapter.v

# Runs one bench: include folder (the level), netlist files, bench, top
# module, log, extra options and the line that passes.
define netsim_run
	@echo "netsim: $(4) on $(1)"
	@start=$$(date +%s); \
	$(SIM) sim $(NETSIM_OPTIONS) -I $(NETSIM_DIR)/$(1) $(6) $(2) $(3) --top $(4) > $(5) 2>&1; status=$$?; \
	  grep -h "^SCAN chain\|^SCAN [0-9]\|^SCAN PASS\|^RESET\|^ERROR" $(5); \
	  echo "netsim: $(4) took $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && grep -q "^$(7)$$" $(5) || { echo "netsim: $(4) failed, see $(5)"; exit 1; }
endef

# SCAN SHIFT
# Partition alone, then the top with the four partition netlists linked in.
scan-sim: $(NETSIM_MODULE_FILES) $(NETSIM_ADAPTER_FILES) \
  $(NETSIM_DIR)/d2d_module/scan_expect.svh $(NETSIM_DIR)/d2d_adapter/scan_expect.svh tb/netlist/scan_shift_tb.sv
	$(call netsim_run,d2d_module,$(NETSIM_MODULE_FILES),tb/netlist/scan_shift_tb.sv,scan_shift_tb,$(NETSIM_DIR)/scan_d2d_module.log,+define+SCAN_DUT=d2d_module,SCAN PASS)
	$(call netsim_run,d2d_adapter,$(NETSIM_ADAPTER_FILES),tb/netlist/scan_shift_tb.sv,scan_shift_tb,$(NETSIM_DIR)/scan_d2d_adapter.log,+define+SCAN_DUT=d2d_adapter,SCAN PASS)

# A partition copy with one flop taken out of chain 3 must fail, on that chain.
scan-sim-bad: $(NETSIM_MODULE_FILES) $(NETSIM_DIR)/d2d_module/scan_expect.svh tb/netlist/scan_shift_tb.sv
	$(PYTHON) tests/cases/scan_sim_bad/break_link.py --netlist $(NETSIM_DIR)/d2d_module.v \
	  --chains $(OWN_MODULE)/scan_chains.txt --chain 3 --out $(NETSIM_DIR)/d2d_module_broken.v
	! $(SIM) sim $(NETSIM_OPTIONS) -I $(NETSIM_DIR)/d2d_module +define+SCAN_DUT=d2d_module $(NETSIM_CELLS) $(NETSIM_MACROS) \
	  $(NETSIM_DIR)/d2d_module_broken.v tb/netlist/scan_shift_tb.sv --top scan_shift_tb > $(NETSIM_DIR)/scan_bad.log 2>&1
	grep "^SCAN [0-9]* edges" $(NETSIM_DIR)/scan_bad.log
	grep -m 1 "^SCAN mismatch chain 3 " $(NETSIM_DIR)/scan_bad.log
	! grep "^SCAN mismatch chain [^3] " $(NETSIM_DIR)/scan_bad.log

# FOUR-STATE RESET
reset-sim: $(NETSIM_ADAPTER_FILES) tb/netlist/reset_state_tb.sv
	$(call netsim_run,d2d_adapter,$(NETSIM_ADAPTER_FILES),tb/netlist/reset_state_tb.sv,reset_state_tb,$(NETSIM_DIR)/reset_d2d_adapter.log,,RESET PASS)

# A top copy whose fab0_tx_ready flop loads X must fail, on that output alone.
reset-sim-bad: $(NETSIM_ADAPTER_FILES) tb/netlist/reset_state_tb.sv
	$(PYTHON) tests/cases/reset_sim_bad/unreset_flop.py --netlist $(NETSIM_DIR)/d2d_adapter.v \
	  --output fab0_tx_ready --out $(NETSIM_DIR)/d2d_adapter_unreset.v
	! $(SIM) sim $(NETSIM_OPTIONS) $(NETSIM_MODULE_FILES) $(NETSIM_DIR)/d2d_adapter_unreset.v \
	  tb/netlist/reset_state_tb.sv --top reset_state_tb > $(NETSIM_DIR)/reset_bad.log 2>&1
	grep "^RESET fab0_tx_ready unknown in [0-9]* of" $(NETSIM_DIR)/reset_bad.log
	grep "^RESET [0-9]* outputs held, 1 unknown" $(NETSIM_DIR)/reset_bad.log
