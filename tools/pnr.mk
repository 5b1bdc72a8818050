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
KLAYOUT ?= klayout

# The tree builder's own options: skew bounded so that it spends none on
# timing, and the clock-pin slew held under the 60 ps limit at TT.
MODULE_CTS_ARGS ?= -max_skew 40 -max_slew 60
ADAPTER_CTS_ARGS ?= -max_skew 40 -max_slew 60

PNR_DIR := build/pnr
PNR_MODULE := $(PNR_DIR)/d2d_module
PNR_ADAPTER := $(PNR_DIR)/d2d_adapter

MODULE_NETLIST ?= build/synth/d2d_module/synth.v
ADAPTER_NETLIST ?= build/synth/d2d_adapter_base/synth.v
MODULE_FLOW_SDC ?= constraints/d2d_module_flow.sdc
ADAPTER_FLOW_SDC ?= constraints/d2d_adapter_flow.sdc

FLOW_COMMON := $(wildcard flow/common/*.tcl)
MODULE_SDC_FILES := $(MODULE_FLOW_SDC) constraints/d2d_module_interfaces.sdc
ADAPTER_SDC_FILES := $(ADAPTER_FLOW_SDC) constraints/d2d_adapter_interfaces.sdc

MODULE_ENV = FLOW_HOME=$(FLOW_HOME) PNR_THREADS=$(PNR_THREADS) PNR_OUT=$(PNR_MODULE) \
  NETLIST=$(MODULE_NETLIST) SDC=$(MODULE_FLOW_SDC) CTS_ARGS="$(MODULE_CTS_ARGS)"
ADAPTER_ENV = FLOW_HOME=$(FLOW_HOME) PNR_THREADS=$(PNR_THREADS) PNR_OUT=$(PNR_ADAPTER) \
  PARTITION_OUT=$(PNR_MODULE) NETLIST=$(PNR_ADAPTER)/netlist.v SDC=$(ADAPTER_FLOW_SDC) CTS_ARGS="$(ADAPTER_CTS_ARGS)"

# Runs one stage script into its log, and shows the end of the log on failure.
# The summary lines of the flow's scripts are shown, with the router's
# overflow (GRT-9010) and violation counts (DRT-0199) and the run time.
define pnr_stage
	@mkdir -p $(dir $(3))
	@echo "pnr: $(2)"
	@start=$$(date +%s); $(1) $(PNR_TOOL) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }; \
	  echo "pnr: $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(3)
	@grep -h "^STAGE\|^SETUP_ECO\|^HELD\|^HOLD\|^STRAIGHT\|^REG_STAGE\|^REG_BUS\|^SLICE\|^TOP_REGS\|^OUTLINE\|^SCAN\|^CHANNEL\|^LEVELS\|^TRUNK sinks\|^LATENCY\|^CLOCK\|^ANTENNA\|GRT-9010\|GRT-0118\|GRT-0119" $(3) || true
	@grep -h "DRT-0199" $(3) | tail -1 || true
endef

.PHONY: pnr pnr-module pnr-adapter pnr-module-floorplan pnr-module-place pnr-module-views \
  pnr-module-cts pnr-module-route pnr-module-gds \
  pnr-adapter-cts pnr-adapter-route pnr-adapter-finish pnr-adapter-gds pnr-images-routed \
  pnr-adapter-floorplan pnr-adapter-place pnr-images check-floorplan check-floorplan-bad

pnr: pnr-module pnr-adapter pnr-images check-floorplan
pnr-module: pnr-module-place pnr-module-views pnr-module-gds
# The top is laid out from its layout base, and sign-off proves the layout against the synthesis of rtl/,
# so that netlist is part of the top's layout.
pnr-adapter: pnr-adapter-place pnr-adapter-finish pnr-adapter-gds build/synth/d2d_adapter/synth.v

# PARTITION
pnr-module-floorplan: $(PNR_MODULE)/2_floorplan.odb
pnr-module-place: $(PNR_MODULE)/3_place.odb
pnr-module-views: $(PNR_MODULE)/d2d_module_SS.lib $(PNR_MODULE)/d2d_module_TT.lib $(PNR_MODULE)/d2d_module_FF.lib

$(eval $(call content_stamp,PNR_MODULE_2_floorplan_odb,$(MODULE_NETLIST) $(MODULE_SDC_FILES) $(FLOW_COMMON)  flow/d2d_module/setup.tcl flow/d2d_module/floorplan.tcl flow/d2d_module/pdn.tcl))
$(PNR_MODULE)/2_floorplan.odb: $(STAMP_DIR)/PNR_MODULE_2_floorplan_odb.md5
	$(call pnr_stage,$(MODULE_ENV),flow/d2d_module/floorplan.tcl,$(PNR_MODULE)/floorplan.log)

$(eval $(call content_stamp,PNR_MODULE_3_place_odb,$(PNR_MODULE)/2_floorplan.odb flow/d2d_module/place.tcl flow/d2d_module/setup.tcl $(FLOW_COMMON)))
$(PNR_MODULE)/3_place.odb: $(STAMP_DIR)/PNR_MODULE_3_place_odb.md5
	$(call pnr_stage,$(MODULE_ENV),flow/d2d_module/place.tcl,$(PNR_MODULE)/place.log)

# CLOCK TREE, ROUTE AND FILL
pnr-module-cts: $(PNR_MODULE)/4_cts.odb
pnr-module-route: $(PNR_MODULE)/6_final.odb
pnr-module-gds: $(PNR_MODULE)/d2d_module.gds

$(eval $(call content_stamp,PNR_MODULE_4_cts_odb,$(PNR_MODULE)/3_place.odb flow/d2d_module/cts.tcl flow/d2d_module/setup.tcl $(FLOW_COMMON)))
$(PNR_MODULE)/4_cts.odb: $(STAMP_DIR)/PNR_MODULE_4_cts_odb.md5
	$(call pnr_stage,$(MODULE_ENV),flow/d2d_module/cts.tcl,$(PNR_MODULE)/cts.log)

$(eval $(call content_stamp,PNR_MODULE_6_final_odb,$(PNR_MODULE)/4_cts.odb flow/d2d_module/route.tcl flow/d2d_module/setup.tcl $(FLOW_COMMON)))
$(PNR_MODULE)/6_final.odb: $(STAMP_DIR)/PNR_MODULE_6_final_odb.md5
	$(call pnr_stage,$(MODULE_ENV),flow/d2d_module/route.tcl,$(PNR_MODULE)/route.log)

# Extraction, final timing, netlist, SDC and the clock latency for the top
$(eval $(call content_stamp,PNR_MODULE_d2d_module_spef,$(PNR_MODULE)/6_final.odb flow/d2d_module/finish.tcl flow/d2d_module/setup.tcl $(FLOW_COMMON)))
$(PNR_MODULE)/d2d_module.spef: $(STAMP_DIR)/PNR_MODULE_d2d_module_spef.md5
	$(call pnr_stage,$(MODULE_ENV),flow/d2d_module/finish.tcl,$(PNR_MODULE)/finish.log)

$(PNR_MODULE)/clock_latency.txt: $(PNR_MODULE)/d2d_module.spef ;

# VIEWS
# From the routed database, one corner a session; the abstract LEF is
# written with the slow view.
MODULE_VIEW_ENV = $(MODULE_ENV) VIEW_STAGE=6_final
$(eval $(call content_stamp,PNR_MODULE_d2d_module_SS_lib,$(PNR_MODULE)/d2d_module.spef flow/d2d_module/views.tcl))
$(PNR_MODULE)/d2d_module_SS.lib: $(STAMP_DIR)/PNR_MODULE_d2d_module_SS_lib.md5
	$(call pnr_stage,$(MODULE_VIEW_ENV) VIEW_CORNER=SS VIEW_SPEF=$(PNR_MODULE)/d2d_module_SS.spef,flow/d2d_module/views.tcl,$(PNR_MODULE)/views_SS.log)

$(eval $(call content_stamp,PNR_MODULE_d2d_module_FF_lib,$(PNR_MODULE)/d2d_module.spef flow/d2d_module/views.tcl))
$(PNR_MODULE)/d2d_module_FF.lib: $(STAMP_DIR)/PNR_MODULE_d2d_module_FF_lib.md5
	$(call pnr_stage,$(MODULE_VIEW_ENV) VIEW_CORNER=FF VIEW_SPEF=$(PNR_MODULE)/d2d_module_FF.spef,flow/d2d_module/views.tcl,$(PNR_MODULE)/views_FF.log)

$(eval $(call content_stamp,PNR_MODULE_d2d_module_TT_lib,$(PNR_MODULE)/d2d_module.spef flow/d2d_module/views.tcl))
$(PNR_MODULE)/d2d_module_TT.lib: $(STAMP_DIR)/PNR_MODULE_d2d_module_TT_lib.md5
	$(call pnr_stage,$(MODULE_VIEW_ENV) VIEW_CORNER=TT VIEW_SPEF=$(PNR_MODULE)/d2d_module_TT.spef,flow/d2d_module/views.tcl,$(PNR_MODULE)/views_TT.log)

early: $(PNR_MODULE)/d2d_module_SS.lib $(PNR_MODULE)/d2d_module_TT.lib $(PNR_MODULE)/d2d_module_FF.lib

# GDS
# KLayout streams the filled DEF with the platform's layer map and merges the
# cells' layouts. The SRAM abstracts have no layout and stay empty cells.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_TECH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
	@echo "gds: $(2)"
	@$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt -rd def=$(1) -rd out=$(2) \
	  -rd lefs="$(3)" -rd cells="$(4)" -rd empty='^fakeram' > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@grep -h "^STREAM" $(2).log
endef

$(eval $(call content_stamp,PNR_MODULE_d2d_module_gds,$(PNR_MODULE)/6_final.odb flow/common/stream_gds.py))
$(PNR_MODULE)/d2d_module.gds: $(STAMP_DIR)/PNR_MODULE_d2d_module_gds.md5
	$(call stream_gds,$(PNR_MODULE)/6_final.def,$@,$(ASAP7_TECH_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef,$(ASAP7_CELL_GDS))

# TOP
pnr-adapter-floorplan: $(PNR_ADAPTER)/2_floorplan.odb
pnr-adapter-place: $(PNR_ADAPTER)/3_place.odb

# The top reads the partition as a block: its module body, if the netlist
# carries one, is taken out.
$(eval $(call content_stamp,PNR_ADAPTER_netlist_v,$(ADAPTER_NETLIST)))
$(PNR_ADAPTER)/netlist.v: $(STAMP_DIR)/PNR_ADAPTER_netlist_v.md5
	@mkdir -p $(PNR_ADAPTER)
	awk '/^module d2d_module[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' $(ADAPTER_NETLIST) > $@

$(eval $(call content_stamp,PNR_ADAPTER_2_floorplan_odb,$(PNR_ADAPTER)/netlist.v $(ADAPTER_SDC_FILES) $(FLOW_COMMON)  $(PNR_MODULE)/d2d_module_SS.lib $(PNR_MODULE)/d2d_module_FF.lib  flow/d2d_adapter/setup.tcl flow/d2d_adapter/floorplan.tcl flow/d2d_adapter/pdn.tcl))
$(PNR_ADAPTER)/2_floorplan.odb: $(STAMP_DIR)/PNR_ADAPTER_2_floorplan_odb.md5
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/floorplan.tcl,$(PNR_ADAPTER)/floorplan.log)

$(eval $(call content_stamp,PNR_ADAPTER_3_place_odb,$(PNR_ADAPTER)/2_floorplan.odb flow/d2d_adapter/place.tcl flow/d2d_adapter/reg_bus.tcl flow/d2d_adapter/setup.tcl $(FLOW_COMMON)))
$(PNR_ADAPTER)/3_place.odb: $(STAMP_DIR)/PNR_ADAPTER_3_place_odb.md5
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/place.tcl,$(PNR_ADAPTER)/place.log)

# CLOCK TREE, ROUTE, FILL AND GDS
# The top's tree is balanced against the partition's written clock latency.
pnr-adapter-cts: $(PNR_ADAPTER)/4_cts.odb
pnr-adapter-route: $(PNR_ADAPTER)/6_final.odb
pnr-adapter-finish: $(PNR_ADAPTER)/d2d_adapter.spef
pnr-adapter-gds: $(PNR_ADAPTER)/d2d_adapter.gds

$(eval $(call content_stamp,PNR_ADAPTER_4_cts_odb,$(PNR_ADAPTER)/3_place.odb $(PNR_MODULE)/clock_latency.txt flow/d2d_adapter/cts.tcl flow/d2d_adapter/setup.tcl $(FLOW_COMMON)))
$(PNR_ADAPTER)/4_cts.odb: $(STAMP_DIR)/PNR_ADAPTER_4_cts_odb.md5
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/cts.tcl,$(PNR_ADAPTER)/cts.log)

# The routed top then gets three ECO stages, each of which rewrites 6_final: hold at FF alone on its
# extraction (flow/d2d_adapter/hold.tcl), setup at SS alone with clock delay at the chip reset copies
# (flow/d2d_adapter/setup_eco.tcl), which keeps the hold cells, and last the RTL's change beyond the layout
# base (flow/d2d_adapter/mask_eco.tcl).
$(eval $(call content_stamp,PNR_ADAPTER_6_final_odb,$(PNR_ADAPTER)/4_cts.odb flow/d2d_adapter/route.tcl flow/d2d_adapter/mask_eco.tcl flow/d2d_adapter/setup_eco.tcl flow/d2d_adapter/hold.tcl flow/d2d_adapter/setup.tcl $(FLOW_COMMON)))
$(PNR_ADAPTER)/6_final.odb: $(STAMP_DIR)/PNR_ADAPTER_6_final_odb.md5
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/route.tcl,$(PNR_ADAPTER)/route.log)
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/hold.tcl,$(PNR_ADAPTER)/hold.log)
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/setup_eco.tcl,$(PNR_ADAPTER)/setup_eco.log)
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/mask_eco.tcl,$(PNR_ADAPTER)/mask_eco.log)

$(eval $(call content_stamp,PNR_ADAPTER_d2d_adapter_spef,$(PNR_ADAPTER)/6_final.odb flow/d2d_adapter/finish.tcl flow/d2d_adapter/setup.tcl $(FLOW_COMMON)))
$(PNR_ADAPTER)/d2d_adapter.spef: $(STAMP_DIR)/PNR_ADAPTER_d2d_adapter_spef.md5
	$(call pnr_stage,$(ADAPTER_ENV),flow/d2d_adapter/finish.tcl,$(PNR_ADAPTER)/finish.log)

# The partitions' own GDS goes in ahead of the cell libraries.
$(eval $(call content_stamp,PNR_ADAPTER_d2d_adapter_gds,$(PNR_ADAPTER)/6_final.odb $(PNR_MODULE)/d2d_module.gds flow/common/stream_gds.py))
$(PNR_ADAPTER)/d2d_adapter.gds: $(STAMP_DIR)/PNR_ADAPTER_d2d_adapter_gds.md5
	$(call stream_gds,$(PNR_ADAPTER)/6_final.def,$@,$(ASAP7_TECH_LEFS) $(ASAP7_DIR)/lef/fakeram7_256x256.lef $(PNR_MODULE)/d2d_module.lef,$(PNR_MODULE)/d2d_module.gds $(ASAP7_CELL_GDS))

# PICTURES
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
pnr-images: $(PNR_DIR)/d2d_module.png $(PNR_DIR)/d2d_adapter.png

$(eval $(call content_stamp,PNR_DIR_d2d_module_png,$(PNR_MODULE)/3_place.odb flow/common/save_image.tcl))
$(PNR_DIR)/d2d_module.png: $(STAMP_DIR)/PNR_DIR_d2d_module_png.md5
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_MODULE)/3_place.def IMAGE_PNG=$@ \
	  IMAGE_RESOLUTION=0.08 IMAGE_LEFS="$(ASAP7_LEF)/fakeram_256x64.lef" \
	  $(PNR_IMAGE_TOOL) -exit flow/common/save_image.tcl > $(PNR_MODULE)/image.log 2>&1 || { tail -20 $(PNR_MODULE)/image.log; exit 1; }

$(eval $(call content_stamp,PNR_DIR_d2d_adapter_png,$(PNR_ADAPTER)/3_place.odb flow/common/save_image.tcl))
$(PNR_DIR)/d2d_adapter.png: $(STAMP_DIR)/PNR_DIR_d2d_adapter_png.md5
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_ADAPTER)/3_place.def IMAGE_PNG=$@ \
	  IMAGE_RESOLUTION=0.25 IMAGE_LEFS="$(ASAP7_LEF)/fakeram7_256x256.lef $(PNR_MODULE)/d2d_module.lef" \
	  $(PNR_IMAGE_TOOL) -exit flow/common/save_image.tcl > $(PNR_ADAPTER)/image.log 2>&1 || { tail -20 $(PNR_ADAPTER)/image.log; exit 1; }

# Routed pictures, from the filled DEF
pnr-images-routed: $(PNR_DIR)/d2d_module_routed.png $(PNR_DIR)/d2d_adapter_routed.png

$(eval $(call content_stamp,PNR_DIR_d2d_module_routed_png,$(PNR_MODULE)/6_final.odb flow/common/save_image.tcl))
$(PNR_DIR)/d2d_module_routed.png: $(STAMP_DIR)/PNR_DIR_d2d_module_routed_png.md5
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_MODULE)/6_final.def IMAGE_PNG=$@ \
	  IMAGE_RESOLUTION=0.08 IMAGE_LEFS="$(ASAP7_LEF)/fakeram_256x64.lef" \
	  $(PNR_IMAGE_TOOL) -exit flow/common/save_image.tcl > $(PNR_MODULE)/image_routed.log 2>&1 || { tail -20 $(PNR_MODULE)/image_routed.log; exit 1; }

$(eval $(call content_stamp,PNR_DIR_d2d_adapter_routed_png,$(PNR_ADAPTER)/6_final.odb flow/common/save_image.tcl))
$(PNR_DIR)/d2d_adapter_routed.png: $(STAMP_DIR)/PNR_DIR_d2d_adapter_routed_png.md5
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_ADAPTER)/6_final.def IMAGE_PNG=$@ \
	  IMAGE_RESOLUTION=0.25 IMAGE_LEFS="$(ASAP7_LEF)/fakeram7_256x256.lef $(PNR_MODULE)/d2d_module.lef" \
	  $(PNR_IMAGE_TOOL) -exit flow/common/save_image.tcl > $(PNR_ADAPTER)/image_routed.log 2>&1 || { tail -20 $(PNR_ADAPTER)/image_routed.log; exit 1; }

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
	$(PYTHON) scripts/check_floorplan.py --level d2d_adapter --setup tests/cases/check_floorplan_bad_top/setup.tcl \
	  --placed tests/cases/check_floorplan_bad_top/placed.def --expect-fail tests/cases/check_floorplan_bad_top/expected.txt

# TOP VIEWS
# As for the partition: from the routed database with its extraction, one
# corner a session, the abstract LEF with the slow view. The top reads each
# corner's partition view.
.PHONY: pnr-adapter-views pnr-mode-sdc
pnr-adapter-views: $(PNR_ADAPTER)/d2d_adapter_SS.lib $(PNR_ADAPTER)/d2d_adapter_TT.lib $(PNR_ADAPTER)/d2d_adapter_FF.lib

ADAPTER_VIEW_ENV = $(ADAPTER_ENV) VIEW_STAGE=6_final
define adapter_liberty
$$(eval $$(call content_stamp,PNR_ADAPTER_d2d_adapter_$(1)_lib,$(PNR_ADAPTER)/d2d_adapter.spef $(PNR_MODULE)/d2d_module_$(1).lib $(ADAPTER_SDC_FILES) flow/common/views.tcl flow/d2d_adapter/views.tcl))
$(PNR_ADAPTER)/d2d_adapter_$(1).lib: $(STAMP_DIR)/PNR_ADAPTER_d2d_adapter_$(1)_lib.md5
	$$(call pnr_stage,$$(ADAPTER_VIEW_ENV) VIEW_CORNER=$(1) VIEW_SPEF=$(PNR_ADAPTER)/d2d_adapter_$(1).spef,flow/d2d_adapter/views.tcl,$(PNR_ADAPTER)/views_$(1).log)
endef
$(foreach corner,SS TT FF,$(eval $(call adapter_liberty,$(corner))))

$(PNR_ADAPTER)/d2d_adapter.lef: $(PNR_ADAPTER)/d2d_adapter_SS.lib ;

# MODE CONSTRAINTS
# Each level's SDC for each mode, read on the routed layout and written with
# its references resolved.
pnr-mode-sdc: $(foreach mode,func shift,$(PNR_MODULE)/d2d_module_$(mode).sdc $(PNR_ADAPTER)/d2d_adapter_$(mode).sdc)

define mode_sdc
$$(eval $$(call content_stamp,$(1)_$(3)_$(5)_sdc,$(2)/$(3).spef $(4) constraints/$(3)_$(5).sdc constraints/$(3)_interfaces.sdc flow/views/mode_sdc.tcl flow/$(3)/mode_sdc.tcl))
$(2)/$(3)_$(5).sdc: $(STAMP_DIR)/$(1)_$(3)_$(5)_sdc.md5
	$$(call pnr_stage,$$($(1)_ENV) VIEW_STAGE=6_final VIEW_SPEF=$(2)/$(3)_SS.spef MODE_SDC=constraints/$(3)_$(5).sdc MODE_SDC_OUT=$$@,flow/$(3)/mode_sdc.tcl,$(2)/mode_sdc_$(5).log)
endef
$(foreach mode,func shift,$(eval $(call mode_sdc,MODULE,$(PNR_MODULE),d2d_module,,$(mode))))
$(foreach mode,func shift,$(eval $(call mode_sdc,ADAPTER,$(PNR_ADAPTER),d2d_adapter,$(foreach corner,SS TT FF,$(PNR_MODULE)/d2d_module_$(corner).lib),$(mode))))

# Files that a stage writes beside its target
$(PNR_MODULE)/scan_chains.txt $(PNR_MODULE)/2_1_outline.def: $(PNR_MODULE)/3_place.odb ;
$(PNR_ADAPTER)/scan_chains.txt: $(PNR_ADAPTER)/3_place.odb ;
$(PNR_MODULE)/d2d_module.lef: $(PNR_MODULE)/d2d_module_SS.lib ;
$(PNR_MODULE)/d2d_module.v $(foreach corner,SS TT FF,$(PNR_MODULE)/d2d_module_$(corner).spef): $(PNR_MODULE)/d2d_module.spef ;
$(PNR_ADAPTER)/d2d_adapter.v $(foreach corner,SS TT FF,$(PNR_ADAPTER)/d2d_adapter_$(corner).spef): $(PNR_ADAPTER)/d2d_adapter.spef ;

# EQUIVALENCE OF THE PLACED PARTITION
# The netlist of the last stage that CI reaches, written by openroad from the placed DEF without the well taps,
# is proved against the RTL. It holds the scan flops, the clock gates' test enables on scan_en, the spare
# cells and the placement repair. The layout may take SLVT cells, so all three Vt libraries are read.
EQ_PLACE_DIR := build/equivalence/d2d_module_place
EQ_NETLIST_TOOL ?= openroad
EQ_PLACE_LIBRARIES := $(foreach vt,RVT LVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# Held inputs and removed ports, each with its reason:
# - scan_en is held at 0, the functional mode: every scan flop then loads D and every clock gate follows its
#   enable, as the RTL does. Shift itself is checked by the scan shift simulation (make scan-sim).
# - test_mode needs no constant, since no cell of the partition reads it (the root gates that take it are in
#   the top). It stays free, so a cell that came to read it would show as a difference.
# - scan_out is taken off the reference and off a copy of the netlist, because the RTL ties it to 0 and the
#   layout drives it from the last flop of each chain.
# - scan_in stays on both sides. With scan_en at 0 nothing reads it.
EQ_PLACE_JOB := "constants: {scan_en: 0}"

.PHONY: equivalence-place equivalence-place-fault

$(eval $(call content_stamp,EQ_PLACE_DIR_netlist_v,$(PNR_MODULE)/3_place.odb scripts/write_netlist.tcl))
$(EQ_PLACE_DIR)/netlist.v: $(STAMP_DIR)/EQ_PLACE_DIR_netlist_v.md5
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(PNR_MODULE)/3_place.def NETLIST_OUT=$@ NETLIST_LOGIC_ONLY=1 \
	  $(EQ_NETLIST_TOOL) -no_init -exit scripts/write_netlist.tcl > $(EQ_PLACE_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQ_PLACE_DIR)/netlist.log; exit 1; }
	@grep -h "^NETLIST" $(EQ_PLACE_DIR)/netlist.log

# The copy keeps scan_out as an internal wire. The checks after the edit fail the rule if the port is left.
$(EQ_PLACE_DIR)/netlist_functional.v: $(EQ_PLACE_DIR)/netlist.v
	perl -0pe 's/^ +scan_out,\n//m; s/^ output (\[\d+:\d+\]) scan_out;/ wire $$1 scan_out;/m' $< > $@
	grep -q '^ wire \[[0-9]*:[0-9]*\] scan_out;' $@
	! grep -q '^ *scan_out[,)]' $@

$(eval $(call content_stamp,EQ_PLACE_DIR_reference_v,$(SYNTH_MODULE_RTL) $(SYNTH_DIR)/d2d_module/libraries.txt))
$(EQ_PLACE_DIR)/reference.v: $(STAMP_DIR)/EQ_PLACE_DIR_reference_v.md5
	@mkdir -p $(@D)
	gatesyn ref --top d2d_module $$(sed 's/^/--lib /' $(SYNTH_DIR)/d2d_module/libraries.txt) --remove-port scan_out \
	  --threads 4 --findings $(EQ_PLACE_DIR)/reference.found -o $@ $(SYNTH_MODULE_RTL) > $(EQ_PLACE_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_PLACE_DIR)/reference.log; exit 1; }

$(EQ_PLACE_DIR)/libraries.txt: tools/pnr.mk
	@mkdir -p $(@D)
	printf '%s\n' $(EQ_PLACE_LIBRARIES) > $@

EQ_PLACE_INPUTS := $(EQ_PLACE_DIR)/netlist_functional.v $(EQ_PLACE_DIR)/reference.v $(EQ_PLACE_DIR)/libraries.txt \
  $(SYNTH_DIR)/d2d_module/synth.v

equivalence-place: $(EQ_PLACE_INPUTS)
	$(call EQCHECK_RUN,$(EQ_PLACE_DIR)/netlist_functional.v,$(EQ_PLACE_DIR)/reference.v,$(SYNTH_DIR)/d2d_module,$(EQ_PLACE_DIR)/libraries.txt,$(EQ_PLACE_DIR)/proof,$(EQ_PLACE_JOB))

# A copy of the netlist in which one scan flop takes its chain neighbour on D and its function input on SI
# (tests/cases/equivalence_place_bad). The proof must not pass: eqcheck either finds the difference (exit 1)
# or gives no answer (exit 2, with its INCONCLUSIVE verdict), and a real fault can end either way: on CI's
# placement of d3480c2 the swapped flop (chain 0 position 2) ended as exit 2 after 596 s. A pass (exit 0), a
# refused job or candidate (3, 4) or a tool that could not run (5) fails this target.
equivalence-place-fault: $(EQ_PLACE_INPUTS) $(PNR_MODULE)/scan_chains.txt
	$(PYTHON) tests/cases/equivalence_place_bad/swap_scan_data.py --netlist $(EQ_PLACE_DIR)/netlist_functional.v \
	  --chains $(PNR_MODULE)/scan_chains.txt --out $(EQ_PLACE_DIR)/netlist_fault.v
	! cmp -s $(EQ_PLACE_DIR)/netlist_fault.v $(EQ_PLACE_DIR)/netlist_functional.v
	status=0; ( $(call EQCHECK_RUN,$(EQ_PLACE_DIR)/netlist_fault.v,$(EQ_PLACE_DIR)/reference.v,$(SYNTH_DIR)/d2d_module,$(EQ_PLACE_DIR)/libraries.txt,$(EQ_PLACE_DIR)/fault,$(EQ_PLACE_JOB)) ) || status=$$?; \
	    { test $$status -eq 1 && grep -q 'Verdict: NOT EQUIVALENT (exit 1)' $(EQ_PLACE_DIR)/fault/run.log; } || \
	    { test $$status -eq 2 && grep -q 'Verdict: INCONCLUSIVE (exit 2)' $(EQ_PLACE_DIR)/fault/run.log; }
