# PLACE AND ROUTE
# laypnr runs the flow/ scripts, one session a stage; each stage restarts
# from the database of the stage before it. openroad draws the pictures,
# because laypnr has no picture output and openroad can't read laypnr's
# databases, so it reads the DEF.

FLOW_HOME ?= /opt/orfs/flow
PNR_TOOL ?= laypnr
PNR_IMAGE_TOOL ?= openroad
PNR_THREADS ?= 8
PYTHON ?= python3

PNR_DIR := build/pnr
PNR_MODULE := $(PNR_DIR)/d2d_module
PNR_ADAPTER := $(PNR_DIR)/d2d_adapter

MODULE_NETLIST ?= build/synth/d2d_module/synth.v
ADAPTER_NETLIST ?= build/synth/d2d_adapter/synth.v
MODULE_FLOW_SDC ?= constraints/d2d_module_flow.sdc
ADAPTER_FLOW_SDC ?= constraints/d2d_adapter_flow.sdc

FLOW_COMMON := $(wildcard flow/common/*.tcl)
MODULE_SDC_FILES := $(MODULE_FLOW_SDC) constraints/d2d_module_interfaces.sdc
ADAPTER_SDC_FILES := $(ADAPTER_FLOW_SDC) constraints/d2d_adapter_interfaces.sdc

MODULE_ENV = FLOW_HOME=$(FLOW_HOME) PNR_THREADS=$(PNR_THREADS) PNR_OUT=$(PNR_MODULE) \
  NETLIST=$(MODULE_NETLIST) SDC=$(MODULE_FLOW_SDC)
ADAPTER_ENV = FLOW_HOME=$(FLOW_HOME) PNR_THREADS=$(PNR_THREADS) PNR_OUT=$(PNR_ADAPTER) \
  PARTITION_OUT=$(PNR_MODULE) NETLIST=$(PNR_ADAPTER)/netlist.v SDC=$(ADAPTER_FLOW_SDC)

# Runs one stage script into its log, and shows the end of the log on failure.
define pnr_stage
	@mkdir -p $(dir $(3))
	@echo "pnr: $(2)"
	@$(1) $(PNR_TOOL) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
	@grep -h "^STAGE\|^OUTLINE\|^SCAN\|^CHANNEL" $(3) || true
endef

.PHONY: pnr pnr-module pnr-adapter pnr-module-floorplan pnr-module-place pnr-module-views \
  pnr-adapter-floorplan pnr-adapter-place pnr-images check-floorplan check-floorplan-bad

pnr: pnr-module pnr-adapter pnr-images check-floorplan
pnr-module: pnr-module-place pnr-module-views
pnr-adapter: pnr-adapter-place

# PARTITION
pnr-module-floorplan: $(PNR_MODULE)/2_floorplan.odb
pnr-module-place: $(PNR_MODULE)/3_place.odb
pnr-module-views: $(PNR_MODULE)/d2d_module_SS.lib $(PNR_MODULE)/d2d_module_TT.lib $(PNR_MODULE)/d2d_module_FF.lib

$(PNR_MODULE)/2_floorplan.odb: $(MODULE_NETLIST) $(MODULE_SDC_FILES) $(FLOW_COMMON) \
  flow/d2d_module/setup.tcl flow/d2d_module/floorplan.tcl flow/d2d_module/pdn.tcl
	$(call pnr_stage,$(MODULE_ENV),flow/d2d_module/floorplan.tcl,$(PNR_MODULE)/floorplan.log)

$(PNR_MODULE)/3_place.odb: $(PNR_MODULE)/2_floorplan.odb flow/d2d_module/place.tcl
	$(call pnr_stage,$(MODULE_ENV),flow/d2d_module/place.tcl,$(PNR_MODULE)/place.log)

# The abstract LEF is written with the slow view.
$(PNR_MODULE)/d2d_module_SS.lib: $(PNR_MODULE)/3_place.odb
	$(call pnr_stage,$(MODULE_ENV) VIEW_CORNER=SS VIEW_STAGE=3_place,flow/d2d_module/views.tcl,$(PNR_MODULE)/views_SS.log)

$(PNR_MODULE)/d2d_module_FF.lib: $(PNR_MODULE)/3_place.odb
	$(call pnr_stage,$(MODULE_ENV) VIEW_CORNER=FF VIEW_STAGE=3_place,flow/d2d_module/views.tcl,$(PNR_MODULE)/views_FF.log)

# The typical view serves the top's early sign-off only.
$(PNR_MODULE)/d2d_module_TT.lib: $(PNR_MODULE)/3_place.odb
	$(call pnr_stage,$(MODULE_ENV) VIEW_CORNER=TT VIEW_STAGE=3_place,flow/d2d_module/views.tcl,$(PNR_MODULE)/views_TT.log)

early: $(PNR_MODULE)/d2d_module_SS.lib $(PNR_MODULE)/d2d_module_TT.lib $(PNR_MODULE)/d2d_module_FF.lib

# TOP
pnr-adapter-floorplan: $(PNR_ADAPTER)/2_floorplan.odb
pnr-adapter-place: $(PNR_ADAPTER)/3_place.odb

# The top reads the partition as a block: its module body, if the netlist
# carries one, is taken out.
$(PNR_ADAPTER)/netlist.v: $(ADAPTER_NETLIST)
	@mkdir -p $(PNR_ADAPTER)
	awk '/^module d2d_module[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' $< > $@

$(PNR_ADAPTER)/2_floorplan.odb: $(PNR_ADAPTER)/netlist.v $(ADAPTER_SDC_FILES) $(FLOW_COMMON) \
  $(PNR_MODULE)/d2d_module_SS.lib $(PNR_MODULE)/d2d_module_FF.lib \
  flow/d2d_adapter/setup.tcl flow/d2d_adapter/floorplan.tcl flow/d2d_adapter/pdn.tcl
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/floorplan.tcl,$(PNR_ADAPTER)/floorplan.log)

$(PNR_ADAPTER)/3_place.odb: $(PNR_ADAPTER)/2_floorplan.odb flow/d2d_adapter/place.tcl
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/place.tcl,$(PNR_ADAPTER)/place.log)

# PICTURES
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
pnr-images: $(PNR_DIR)/d2d_module.png $(PNR_DIR)/d2d_adapter.png

$(PNR_DIR)/d2d_module.png: $(PNR_MODULE)/3_place.odb flow/common/save_image.tcl
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_MODULE)/3_place.def IMAGE_PNG=$@ \
	  IMAGE_RESOLUTION=0.08 IMAGE_LEFS="$(ASAP7_LEF)/fakeram_256x64.lef" \
	  $(PNR_IMAGE_TOOL) -exit flow/common/save_image.tcl > $(PNR_MODULE)/image.log 2>&1 || { tail -20 $(PNR_MODULE)/image.log; exit 1; }

$(PNR_DIR)/d2d_adapter.png: $(PNR_ADAPTER)/3_place.odb flow/common/save_image.tcl
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_ADAPTER)/3_place.def IMAGE_PNG=$@ \
	  IMAGE_RESOLUTION=0.25 IMAGE_LEFS="$(ASAP7_LEF)/fakeram7_256x256.lef $(PNR_MODULE)/d2d_module.lef" \
	  $(PNR_IMAGE_TOOL) -exit flow/common/save_image.tcl > $(PNR_ADAPTER)/image.log 2>&1 || { tail -20 $(PNR_ADAPTER)/image.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(PNR_MODULE)/3_place.odb $(PNR_ADAPTER)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level d2d_module --setup flow/d2d_module/setup.tcl \
	  --outline $(PNR_MODULE)/2_1_outline.def --placed $(PNR_MODULE)/3_place.def \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x64.lef
	$(PYTHON) scripts/check_floorplan.py --level d2d_adapter --setup flow/d2d_adapter/setup.tcl \
	  --placed $(PNR_ADAPTER)/3_place.def --lef $(PNR_MODULE)/d2d_module.lef $(ASAP7_LEF)/fakeram7_256x256.lef

# The bad case must fail, with every fault that it holds named.
check-floorplan-bad:
	$(PYTHON) scripts/check_floorplan.py --level d2d_module --setup tests/cases/check_floorplan_bad/setup.tcl \
	  --outline tests/cases/check_floorplan_bad/placed.def --placed tests/cases/check_floorplan_bad/placed.def \
	  --lef tests/cases/check_floorplan_bad/cells.lef --expect-fail tests/cases/check_floorplan_bad/expected.txt
