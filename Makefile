# Fleabane-D2D build and checks; the tool rules are in tools/*.mk

.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LEVELS := d2d_module d2d_adapter

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, and the stamp is rewritten only when their content changes,
# so a checkout or a touch with no edit redoes nothing. A stamp made for the first time is dated now, so that
# an output left in the build by earlier inputs is made again.
STAMP_DIR := build/stamps
define content_stamp
$(STAMP_DIR)/$(1).md5: FORCE $(2)
	@mkdir -p $(STAMP_DIR)
	@cat $(2) | md5sum > $$@.new
	@if [ ! -e $$@ ]; then mv $$@.new $$@; elif cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SIGNOFF_STAGE ?= 6_final

.PHONY: FORCE help signoff model bench bench-module bench-adapter early ci ci-function ci-equivalence signoff-function \
  check-design-bad targets targets-bad flat-timing flat-timing-bad ir-goal lockup-loads lockup-loads-bad \
  shift-clocks shift-clocks-bad
FORCE:

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/eco.mk
include model/model.mk

help:
	@echo "make synth          synthesis of both levels (build/synth)"
	@echo "make pnr            floorplan, scan and placement of both levels (build/pnr)"
	@echo "make equivalence    partition netlist against its RTL"
	@echo "make equivalence-place placed partition netlist against its RTL"
	@echo "make bench          sign-off's design and bench checks on both levels"
	@echo "make early          sign-off's early checks on both levels"
	@echo "make check-floorplan floorplan and scan targets on the placed levels"
	@echo "make scan-sim       scan shift through every chain on the latest netlists"
	@echo "make reset-sim      no control output unknown after reset, on the latest netlists"
	@echo "make model          Murphi protocol models (outside CI)"
	@echo "make ci             what CI runs"
	@echo "make signoff        every level to GDS, the sign-off command on each, the own scripts"

# SIGN-OFF, FUNCTION
bench: bench-module bench-adapter

bench-module:
	$(SIGNOFF) run signoff/d2d_module.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_d2d_module

bench-adapter:
	$(SIGNOFF) run signoff/d2d_adapter.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_d2d_adapter

signoff-function:
	$(SIGNOFF) run signoff/d2d_adapter.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_d2d_adapter

# SIGN-OFF
# Both levels to GDS from the committed files, then the command on the partition and on the top (whose levels
# check reads the partition's run), and the top's IR drop goal read from that run. Beside them the project's own scripts run on the same layouts, with their
# output kept in build/own_checks.log and shown at the end. A failure is reported and the rest still runs; the
# target fails if anything failed. SIGNOFF_FLAGS passes --record or --release to both runs; a release compares
# its figures with the committed record, so it runs after a recorded run, never with one.
signoff: pnr-module pnr-adapter pnr-module-views pnr-adapter-views pnr-mode-sdc views
	status=0; \
	( own=0; \
	  $(MAKE) scan-sim reset-sim || own=1; \
	  $(MAKE) targets TARGET_STAGE=$(SIGNOFF_STAGE) TARGET_CLOCKS=propagated || own=1; \
	  $(MAKE) flat-timing FLAT_STAGE=$(SIGNOFF_STAGE) || own=1; \
	  $(MAKE) lockup-loads || own=1; \
	  $(MAKE) shift-clocks || own=1; \
	  exit $$own ) > build/own_checks.log 2>&1 & own_checks=$$!; \
	$(SIGNOFF) run signoff/d2d_module.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/d2d_adapter.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) ir-goal || status=1; \
	wait $$own_checks || { echo "FAIL own checks"; status=1; }; \
	cat build/own_checks.log; \
	exit $$status

# HAND-OFF VIEWS
# Both levels' views from the routed databases, gathered under build/views/LEVEL with a manifest. The
# partition's port budgets are read from its written func SDC, and its clock-latency hand-off is copied as
# the layout wrote it. Each entry is LEVEL|VIEW|CORNER_OR_MODE|SOURCE|NAME|MAKE_TARGET.
VIEWS_DIR := build/views
VIEWS_MANIFEST := $(VIEWS_DIR)/manifest.txt
PARTITION_BUDGETS := $(VIEWS_DIR)/d2d_module/d2d_module_port_budgets.txt

define level_views
$(1)|gds|-|$(2)/$(1).gds|$(1).gds|$(3) \
$(1)|lef|-|$(2)/$(1).lef|$(1).lef|$(3) \
$(foreach corner,SS TT FF,$(1)|liberty|$(corner)|$(2)/$(1)_$(corner).lib|$(1)_$(corner).lib|$(3)) \
$(1)|netlist|-|$(2)/$(1).v|$(1).v|$(3) \
$(foreach corner,SS TT FF,$(1)|spef|$(corner)|$(2)/$(1)_$(corner).spef|$(1)_$(corner).spef|$(3)) \
$(foreach mode,func shift,$(1)|sdc|$(mode)|$(2)/$(1)_$(mode).sdc|$(1)_$(mode).sdc|$(3))
endef

VIEW_ENTRIES := $(call level_views,d2d_module,$(PNR_MODULE),pnr-module) \
  d2d_module|clock_latency|-|$(PNR_MODULE)/clock_latency.txt|d2d_module_clock_latency.txt|pnr-module \
  d2d_module|port_budgets|func|$(PARTITION_BUDGETS)|d2d_module_port_budgets.txt|views \
  $(call level_views,d2d_adapter,$(PNR_ADAPTER),pnr-adapter)
VIEW_SOURCES := $(foreach entry,$(VIEW_ENTRIES),$(word 4,$(subst |, ,$(entry))))

.PHONY: views
views: $(VIEWS_MANIFEST)

$(PARTITION_BUDGETS): $(PNR_MODULE)/d2d_module_func.sdc scripts/port_budgets.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/port_budgets.py --sdc $< --out $@

$(VIEWS_MANIFEST): $(VIEW_SOURCES) scripts/gather_views.py
	$(PYTHON) scripts/gather_views.py --out $(VIEWS_DIR) --manifest $@ $(foreach entry,$(VIEW_ENTRIES),'$(entry)')

# SIGN-OFF, EARLY
# Both levels are judged on their placed DEFs, which hold the scan flops that the mission constraints name.
early: $(PNR_MODULE)/3_place.odb $(PNR_ADAPTER)/3_place.odb
	$(SIGNOFF) run signoff/d2d_module.toml --early $(PNR_MODULE)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early_d2d_module
	$(SIGNOFF) run signoff/d2d_adapter.toml --early $(PNR_ADAPTER)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early_d2d_adapter

# CI
# The function checks of both levels, with mutants and coverage on the top, whose RTL holds every unit
ci-function:
	$(SIGNOFF) run signoff/d2d_module.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_d2d_module
	$(SIGNOFF) run signoff/d2d_adapter.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_d2d_adapter

# The partition's synthesized and placed netlists must both prove equal to the RTL, and the planted fault in
# a copy of each must be found.
ci-equivalence: equivalence equivalence-fault equivalence-place equivalence-place-fault

ci: ci-function synth pnr-module-place ci-equivalence early check-floorplan check-floorplan-bad check-design-bad targets-bad flat-timing-bad \
  lockup-loads-bad shift-clocks-bad

# OWN CHECKS
# DESIGN CHECK, BAD INPUTS
# Each planted fault must fail its own check of the flow's design check, and that check alone.
CHECK_DESIGN_FAULTS := constraint endpoint macro supply

check-design-bad: $(PNR_MODULE)/3_place.odb
	@mkdir -p build/gates/design_bad
	@for fault in $(CHECK_DESIGN_FAULTS); do \
	    log=build/gates/design_bad/$$fault.log; \
	    $(MODULE_ENV) CHECK_CASE=$$fault CHECK_OUT=build/gates/design_bad \
	      $(PNR_TOOL) -exit tests/cases/check_design_bad/plant_fault.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -h "^CASE $$fault failed" $$log; \
	done

# TARGETS THAT SIGN-OFF DOESN'T MEASURE
# The own checks read the layouts in OWN_MODULE and OWN_ADAPTER, the routed ones unless
# an ECO's are named, and write under OWN_GATES.
OWN_GATES ?= build/gates
OWN_MODULE_CONFIG ?= signoff/d2d_module.toml
OWN_ADAPTER_CONFIG ?= signoff/d2d_adapter.toml
# Run on the stage that TARGET_STAGE names. The clock figures need a clock tree: on the placed stage the
# clocks are ideal and every latency is 0.
TARGET_STAGE ?= 3_place
TARGET_CLOCKS ?= ideal
TIMING_TOOL ?= openroad
FLAT_TOOL ?= sta
ASAP7_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TARGET_ENV = FLOW_HOME=$(FLOW_HOME) CLOCKS=$(TARGET_CLOCKS)
# Reach from a control register to the nearest spare cluster, about half of each level's cluster pitch in x
# plus half in y (35.3 x 35.4 um in the partition, 75.2 x 46.4 um in the spine)
SPARE_REACH_MODULE ?= 40
SPARE_REACH_ADAPTER ?= 65

# Every verdict below must be printed, and a failing one needs its row in tb/pending (scripts/pending.py).
TARGET_VERDICTS := --expect slvt_share --expect hold_buffer_area --expect 'spare_report d2d_module' \
  --expect 'spare_report d2d_adapter' --expect start_utilization --expect channel_width \
  --expect signoff/d2d_adapter.toml: --expect 'clock_insertion SS' --expect 'clock_skew SS' --expect 'partition_latency SS'

targets: $(OWN_MODULE)/$(TARGET_STAGE).odb $(OWN_ADAPTER)/$(TARGET_STAGE).odb
	@mkdir -p $(OWN_GATES)
	( for level in $(OWN_MODULE) $(OWN_ADAPTER); do \
	    $(PYTHON) scripts/slvt_share.py --def $$level/$(TARGET_STAGE).def; \
	    $(PYTHON) scripts/hold_buffer_area.py --def $$level/$(TARGET_STAGE).def --lef $(ASAP7_CELL_LEFS); \
	  done; \
	  $(PYTHON) scripts/spare_report.py --def $(OWN_MODULE)/$(TARGET_STAGE).def --max-distance $(SPARE_REACH_MODULE); \
	  $(PYTHON) scripts/spare_report.py --def $(OWN_ADAPTER)/$(TARGET_STAGE).def --max-distance $(SPARE_REACH_ADAPTER); \
	  $(PYTHON) scripts/start_utilization.py --def $(OWN_MODULE)/2_1_outline.def --lef $(ASAP7_CELL_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef; \
	  $(PYTHON) scripts/channel_width.py --def $(OWN_ADAPTER)/$(TARGET_STAGE).def --lef $(OWN_MODULE)/d2d_module.lef; \
	  $(PYTHON) scripts/bump_sources.py --check --def $(OWN_ADAPTER)/$(TARGET_STAGE).def $(OWN_ADAPTER_CONFIG); \
	  for script in clock_insertion clock_skew partition_latency; do \
	    $(TARGET_ENV) LAYOUT_DEF=$(OWN_MODULE)/$(TARGET_STAGE).def SDC=$(MODULE_FLOW_SDC) \
	      LAYOUT_SPEF=$(if $(filter 6_final,$(TARGET_STAGE)),$(OWN_MODULE)/d2d_module_SS.spef) \
	      $(TIMING_TOOL) -no_init -exit scripts/$$script.tcl > $(OWN_GATES)/$$script.log 2>&1; \
	    grep -h "^PASS\|^FAIL\|rror" $(OWN_GATES)/$$script.log; \
	  done ) > $(OWN_GATES)/targets.log 2>&1
	@cat $(OWN_GATES)/targets.log
	$(PYTHON) scripts/pending.py --pending tb/pending $(TARGET_VERDICTS) $(OWN_GATES)/targets.log

# The ECO leaves the top's layout as released: its final DEF must equal the released one byte for byte, which
# holds the placement, pins, pin order and outline that sign-off's frozen check reads from a layout start.
# The bad input is the partition, whose layout the ECO changed.
.PHONY: eco-top-unchanged eco-top-unchanged-bad
eco-top-unchanged: $(ECO_ADAPTER)/6_final.odb
	@if cmp -s $(PNR_ADAPTER)/6_final.def $(ECO_ADAPTER)/6_final.def; then \
	    echo "PASS top layout $(ECO_ADAPTER)/6_final.def equals $(PNR_ADAPTER)/6_final.def"; \
	else echo "FAIL top layout $(ECO_ADAPTER)/6_final.def differs from $(PNR_ADAPTER)/6_final.def"; exit 1; fi

eco-top-unchanged-bad: $(ECO_MODULE)/6_final.odb
	@if cmp -s $(PNR_MODULE)/6_final.def $(ECO_MODULE)/6_final.def; then \
	    echo "FAIL the comparison finds no change in the partition, which the ECO changed"; exit 1; \
	else echo "PASS the comparison finds the partition's change"; fi

# Every target script must fail on its bad input. The IR drop goal fails on a top run with 1.9% on VDD while
# nothing is pending, and a run without its ir check, or of another layout, can't be read.
targets-bad:
	@mkdir -p build/gates/targets_bad
	! $(PYTHON) scripts/slvt_share.py --def tests/cases/targets_bad/module.def
	! $(PYTHON) scripts/hold_buffer_area.py --def tests/cases/targets_bad/module.def --lef $(ASAP7_CELL_LEFS)
	! $(PYTHON) scripts/start_utilization.py --def tests/cases/targets_bad/module.def --lef $(ASAP7_CELL_LEFS)
	! $(PYTHON) scripts/spare_report.py --def tests/cases/targets_bad/module.def --max-distance $(SPARE_REACH_MODULE) \
	  > build/gates/targets_bad/spare_report.log 2>&1
	grep -h "no spares" build/gates/targets_bad/spare_report.log
	! $(PYTHON) scripts/pending.py --pending /dev/null --expect 'spare_report' build/gates/targets_bad/spare_report.log
	! $(PYTHON) scripts/channel_width.py --def tests/cases/targets_bad/adapter.def --lef tests/cases/targets_bad/partition.lef
	! $(PYTHON) scripts/bump_sources.py --check tests/cases/bump_sources_bad/d2d_adapter.toml
	$(PYTHON) tests/cases/clock_bad/make_chain.py build/gates/targets_bad/chain.def
	for script in clock_insertion clock_skew; do \
	    FLOW_HOME=$(FLOW_HOME) CLOCKS=propagated LAYOUT_DEF=build/gates/targets_bad/chain.def SDC=tests/cases/clock_bad/chain.sdc \
	      $(TIMING_TOOL) -no_init -exit scripts/$$script.tcl > build/gates/targets_bad/$$script.log 2>&1 && exit 1; \
	    grep -h "^FAIL" build/gates/targets_bad/$$script.log || exit 1; \
	done
	! $(PYTHON) scripts/ir_goal.py --top $(IR_BAD)/d2d_adapter.json --partition $(IR_BAD)/d2d_module.json \
	  --top-def tests/cases/targets_bad/adapter.def > build/gates/targets_bad/ir_goal.log 2>&1
	grep -h "^FAIL top_ir_drop VDD\|^PASS top_ir_drop VSS" build/gates/targets_bad/ir_goal.log
	! $(PYTHON) scripts/pending.py --pending /dev/null $(IR_VERDICTS) build/gates/targets_bad/ir_goal.log
	! $(PYTHON) scripts/ir_goal.py --top $(IR_BAD)/d2d_adapter_no_ir.json --partition $(IR_BAD)/d2d_module.json \
	  > build/gates/targets_bad/ir_goal_no_ir.log 2>&1
	grep -h "no ir check" build/gates/targets_bad/ir_goal_no_ir.log
	! $(PYTHON) scripts/pending.py --pending /dev/null $(IR_VERDICTS) build/gates/targets_bad/ir_goal_no_ir.log
	! $(PYTHON) scripts/ir_goal.py --top $(IR_BAD)/d2d_adapter.json --partition $(IR_BAD)/d2d_module.json \
	  --top-def tests/cases/targets_bad/module.def > build/gates/targets_bad/ir_goal_layout.log 2>&1
	grep -h "another layout" build/gates/targets_bad/ir_goal_layout.log

# LOCK-UP LATCHES
# The func constraints false-path the D pin of every scan_lockup_* latch, which holds only while each latch
# drives nothing but one partition's scan_in. The check reads the top's layout netlist, through its repeaters.
lockup-loads: $(OWN_ADAPTER)/6_final.odb $(OWN_ADAPTER)/d2d_adapter.v
	@mkdir -p $(OWN_GATES)
	$(PYTHON) scripts/lockup_loads.py $(OWN_ADAPTER)/d2d_adapter.v > $(OWN_GATES)/lockup_loads.log 2>&1; \
	status=$$?; grep -h "^PASS\|^FAIL" $(OWN_GATES)/lockup_loads.log; exit $$status

# A latch that also drives a flop's D, and one named outside the pattern, must each fail.
lockup-loads-bad:
	@mkdir -p build/gates/lockup_bad
	! $(PYTHON) scripts/lockup_loads.py tests/cases/lockup_bad/d2d_adapter.v > build/gates/lockup_bad/lockup_loads.log 2>&1
	grep -h "^FAIL scan_lockup_1_u_module0: load status_flop/D is not a scan_in pin" build/gates/lockup_bad/lockup_loads.log
	grep -h "^FAIL lockup_0_u_module1: name outside scan_lockup_\*" build/gates/lockup_bad/lockup_loads.log
	! grep -h "^FAIL scan_lockup_0_u_module0" build/gates/lockup_bad/lockup_loads.log

# SHIFT CLOCKS
# Each level's routed layout with its shift constraints, at SS with its extraction: every flop, latch, SRAM
# and partition clock pin must see the clock edge, and no endpoint may be unconstrained.
SHIFT_ENV = FLOW_HOME=$(FLOW_HOME) CLOCKS=propagated CORNER=SS
SHIFT_CLOCKS = $(TIMING_TOOL) -no_init -exit scripts/shift_clocks.tcl
SHIFT_LINES := "^PASS\|^FAIL\|^END\|rror"
shift-clocks: $(OWN_MODULE)/6_final.odb $(OWN_MODULE)/d2d_module.spef $(OWN_MODULE)/d2d_module_SS.lib \
  $(OWN_ADAPTER)/6_final.odb $(OWN_ADAPTER)/d2d_adapter.spef
	@mkdir -p $(OWN_GATES)
	@status=0; \
	$(SHIFT_ENV) LEVEL=d2d_module LAYOUT_DEF=$(OWN_MODULE)/6_final.def LAYOUT_SPEF=$(OWN_MODULE)/d2d_module_SS.spef \
	  SDC=constraints/d2d_module_shift.sdc $(SHIFT_CLOCKS) > $(OWN_GATES)/shift_clocks_d2d_module.log 2>&1 || status=1; \
	$(SHIFT_ENV) LEVEL=d2d_adapter LAYOUT_DEF=$(OWN_ADAPTER)/6_final.def LAYOUT_SPEF=$(OWN_ADAPTER)/d2d_adapter_SS.spef \
	  PARTITION_LEF=$(OWN_MODULE)/d2d_module.lef PARTITION_LIB_SS=$(OWN_MODULE)/d2d_module_SS.lib \
	  SDC=constraints/d2d_adapter_shift.sdc $(SHIFT_CLOCKS) > $(OWN_GATES)/shift_clocks_d2d_adapter.log 2>&1 || status=1; \
	for level in d2d_module d2d_adapter; do \
	    grep -h $(SHIFT_LINES) $(OWN_GATES)/shift_clocks_$$level.log; \
	    grep -q "^END shift_clocks $$level PASS" $(OWN_GATES)/shift_clocks_$$level.log || status=1; \
	done; \
	exit $$status

# The partition's placed layout, which CI builds, must pass with the shift constraints and fail with the
# earlier ones, which held scan_en and test_mode at 1 and so stopped the clock at every clock gate.
SHIFT_BAD_DIR := build/gates/shift_bad
SHIFT_BAD_ENV = $(SHIFT_ENV) LEVEL=d2d_module LAYOUT_DEF=$(PNR_MODULE)/3_place.def
shift-clocks-bad: $(PNR_MODULE)/3_place.odb
	@mkdir -p $(SHIFT_BAD_DIR)
	$(SHIFT_BAD_ENV) SDC=constraints/d2d_module_shift.sdc $(SHIFT_CLOCKS) > $(SHIFT_BAD_DIR)/placed.log 2>&1 \
	  || { grep -h $(SHIFT_LINES) $(SHIFT_BAD_DIR)/placed.log; exit 1; }
	grep -h "^END shift_clocks d2d_module PASS" $(SHIFT_BAD_DIR)/placed.log
	! $(SHIFT_BAD_ENV) SDC=tests/cases/shift_clocks_bad/d2d_module_shift.sdc $(SHIFT_CLOCKS) > $(SHIFT_BAD_DIR)/held_ports.log 2>&1
	grep -h "^FAIL shift_clocks d2d_module [0-9]* of [0-9]* clock pins have no clock edge" $(SHIFT_BAD_DIR)/held_ports.log
	grep -h "^FAIL shift_constrained d2d_module [0-9]* unconstrained endpoints" $(SHIFT_BAD_DIR)/held_ports.log
	grep -h "^END shift_clocks d2d_module FAIL" $(SHIFT_BAD_DIR)/held_ports.log

# STATIC IR DROP OF THE TOP
# Read from the top's whole sign-off run, so make signoff runs it after that run, which must have read the
# top's layout in OWN_ADAPTER. The partition's drop is printed beside it; its own run judges it.
IR_TOP_RUN ?= $(SIGNOFF_RUNS)/d2d_adapter
IR_PARTITION_RUN ?= $(SIGNOFF_RUNS)/d2d_module
IR_BAD := tests/cases/ir_goal_bad
IR_VERDICTS := --finished ir_goal --expect 'top_ir_drop VDD' --expect 'top_ir_drop VSS'
ir-goal:
	@mkdir -p $(OWN_GATES)
	@$(PYTHON) scripts/ir_goal.py --top $(IR_TOP_RUN)/report.json --partition $(IR_PARTITION_RUN)/report.json \
	  --top-def $(OWN_ADAPTER)/6_final.def > $(OWN_GATES)/ir_goal.log 2>&1; cat $(OWN_GATES)/ir_goal.log
	@$(PYTHON) scripts/pending.py --pending tb/pending $(IR_VERDICTS) $(OWN_GATES)/ir_goal.log

# ANALYSES
# Figures for the run records on the views against flat timing, the flit buses' hold and the clock tree,
# from the levels' layout netlists and extraction, one corner a session, and on power and IR drop, read
# from the whole sign-off runs in SIGNOFF_RUNS. Each keeps its session logs in build/analyses, and the
# tagged lines that the records quote in build/analyses/NAME.txt.
ANALYSIS_DIR := build/analyses
SIGNOFF_RUNS ?= build/signoff
ANALYSIS_ENV = FLOW_HOME=$(FLOW_HOME) CLOCKS=propagated TOP_NETLIST=$(PNR_ADAPTER)/d2d_adapter.v \
  MODULE_NETLIST=$(PNR_MODULE)/d2d_module.v
ANALYSIS_INPUTS := $(PNR_MODULE)/d2d_module.v $(PNR_ADAPTER)/d2d_adapter.v \
  $(foreach corner,SS FF,$(PNR_MODULE)/d2d_module_$(corner).spef $(PNR_ADAPTER)/d2d_adapter_$(corner).spef \
  $(PNR_MODULE)/d2d_module_$(corner).lib)

# Runs the session of $$script with the settings before it into $$log, keeps the lines that match $$tags,
# and stops at the first failure.
ANALYSIS_SESSION = $(ANALYSIS_ENV) $(FLAT_TOOL) -no_init -exit $$script > $$log 2>&1 \
  || { grep -h "^Error" $$log; tail -3 $$log; exit 1; }; grep -h "$$tags" $$log >> $$out

.PHONY: analyses views-vs-flat flit-bus-hold clock-tree power-report
analyses: views-vs-flat flit-bus-hold clock-tree power-report

# The top with each copy read as the partition's Liberty view, and both levels flat, in func at SS and FF
views-vs-flat: $(ANALYSIS_INPUTS)
	@mkdir -p $(ANALYSIS_DIR)
	@out=$(ANALYSIS_DIR)/views_vs_flat.txt; rm -f $$out; script=scripts/views_timing.tcl; tags='^VIEWS\|^COPY\|^CLOCKPIN'; \
	for view in views flat; do for corner in SS FF; do \
	    log=$(ANALYSIS_DIR)/views_vs_flat_$${view}_$$corner.log; echo "analysis: $$script $$view $$corner"; \
	    lib=; [ $$view = views ] && lib=PARTITION_LIB_$$corner=$(PNR_MODULE)/d2d_module_$$corner.lib; \
	    env $$lib VIEW=$$view MODE=func CORNER=$$corner SDC=constraints/d2d_adapter_func.sdc \
	      TOP_SPEF=$(PNR_ADAPTER)/d2d_adapter_$$corner.spef MODULE_SPEF=$(PNR_MODULE)/d2d_module_$$corner.spef \
	      $(ANALYSIS_SESSION); \
	done; done; cat $$out

# Hold at FF on the flit buses in func, and at the lock-up latches in shift
flit-bus-hold: $(ANALYSIS_INPUTS)
	@mkdir -p $(ANALYSIS_DIR)
	@out=$(ANALYSIS_DIR)/flit_bus_hold.txt; rm -f $$out; script=scripts/flit_bus_hold.tcl; tags='^BUS\|^LOCKUP'; \
	for mode in func shift; do \
	    log=$(ANALYSIS_DIR)/flit_bus_hold_$$mode.log; echo "analysis: $$script $$mode FF"; \
	    env VIEW=flat MODE=$$mode CORNER=FF SDC=constraints/d2d_adapter_$$mode.sdc \
	      TOP_SPEF=$(PNR_ADAPTER)/d2d_adapter_FF.spef MODULE_SPEF=$(PNR_MODULE)/d2d_module_FF.spef \
	      $(ANALYSIS_SESSION); \
	done; cat $$out

# Insertion, skew, root gates and partition clock pins at SS and FF
clock-tree: $(ANALYSIS_INPUTS)
	@mkdir -p $(ANALYSIS_DIR)
	@out=$(ANALYSIS_DIR)/clock_tree.txt; rm -f $$out; script=scripts/clock_tree.tcl; tags='^PORT\|^TREE\|^ROOT'; \
	for corner in SS FF; do \
	    log=$(ANALYSIS_DIR)/clock_tree_$$corner.log; echo "analysis: $$script $$corner"; \
	    env VIEW=flat MODE=func CORNER=$$corner SDC=constraints/d2d_adapter_func.sdc \
	      TOP_SPEF=$(PNR_ADAPTER)/d2d_adapter_$$corner.spef MODULE_SPEF=$(PNR_MODULE)/d2d_module_$$corner.spef \
	      $(ANALYSIS_SESSION); \
	done; cat $$out

# The runs must have read the layouts that are in the build now
power-report: $(PNR_MODULE)/6_final.def $(PNR_ADAPTER)/6_final.def
	@mkdir -p $(ANALYSIS_DIR)
	$(PYTHON) scripts/power_report.py --runs $(SIGNOFF_RUNS) --module-def $(PNR_MODULE)/6_final.def \
	  --adapter-def $(PNR_ADAPTER)/6_final.def --module-limits signoff/d2d_module.limits.toml \
	  --adapter-limits signoff/d2d_adapter.limits.toml > $(ANALYSIS_DIR)/power.txt || { cat $(ANALYSIS_DIR)/power.txt; exit 1; }
	@cat $(ANALYSIS_DIR)/power.txt

# FLAT TIMING
# Both levels' netlists and SPEF, in both modes at SS and FF. The netlists are written from the final DEFs,
# and each corner reads that corner's extraction of both levels. The port budgets are the partition's
# sign-off entries. The clock pin transition is also read on the top's own layout at every corner, where
# each copy's clock pin is a pin of the timer.
# Each check prints PASS or FAIL with its key, and each session an END line once it has run through. The
# figures of the goals are in scripts/goals.txt. scripts/pending.py then judges the lines: every expected
# verdict and session must be there, a failing key needs its row in tb/pending, and a row whose key no
# longer fails must go.
FLAT_STAGE ?= 6_final
FLAT_DIR = $(OWN_GATES)/flat
FLAT_ENV = FLOW_HOME=$(FLOW_HOME) CLOCKS=propagated CLOCK_LATENCY_FILE=$(OWN_MODULE)/clock_latency.txt \
  PORT_BUDGETS=$(OWN_MODULE_CONFIG)
FLAT_FUNC_VERDICTS := --expect 'trunk_latency_ss' --expect 'setup_margin_ss func SS' \
  $(foreach corner,SS FF,--finished 'flat_timing func $(corner)' --expect 'flat_slack func $(corner)' \
    $(foreach master,fakeram_256x64 fakeram7_256x256,--expect 'macro_derate func $(corner) $(master)') \
    --expect 'port_budget func $(corner)' --expect 'port_budget_margin func $(corner)' --expect 'clock_insertion $(corner)' \
    --expect 'clock_skew $(corner)' --expect 'partition_latency $(corner)')
# TT is timed in mission mode for its slack, tree and register-bus figures; the budgets are judged at SS and FF.
FLAT_TT_VERDICTS := --finished 'flat_timing func TT' --expect 'flat_slack func TT' \
  $(foreach master,fakeram_256x64 fakeram7_256x256,--expect 'macro_derate func TT $(master)') --expect 'clock_insertion TT' \
  --expect 'clock_skew TT' --expect 'partition_latency TT'
FLAT_VERDICTS := $(FLAT_FUNC_VERDICTS) $(FLAT_TT_VERDICTS) \
  $(foreach corner,SS FF,--finished 'flat_timing shift $(corner)' --expect 'flat_slack shift $(corner)' --expect 'port_budget shift $(corner)' \
    $(foreach master,fakeram_256x64 fakeram7_256x256,--expect 'macro_derate shift $(corner) $(master)')) \
  $(foreach corner,SS TT FF,--finished 'clock_pin_transition $(corner)' --expect 'clock_pin_transition $(corner)')
FLAT_LOGS = $(foreach corner,SS TT FF,$(FLAT_DIR)/clock_pin_$(corner).log) \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_DIR)/$(mode)_$(corner).log)) $(FLAT_DIR)/func_TT.log
flat-timing: $(OWN_MODULE)/$(FLAT_STAGE).odb $(OWN_ADAPTER)/$(FLAT_STAGE).odb $(OWN_ADAPTER)/d2d_adapter.spef $(OWN_MODULE)/clock_latency.txt
	@mkdir -p $(FLAT_DIR)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(OWN_MODULE)/$(FLAT_STAGE).def NETLIST_OUT=$(FLAT_DIR)/d2d_module.v \
	  $(TIMING_TOOL) -no_init -exit scripts/write_netlist.tcl > $(FLAT_DIR)/netlist_module.log 2>&1
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(OWN_ADAPTER)/$(FLAT_STAGE).def PARTITION_LEF=$(OWN_MODULE)/d2d_module.lef \
	  NETLIST_OUT=$(FLAT_DIR)/d2d_adapter.v $(TIMING_TOOL) -no_init -exit scripts/write_netlist.tcl > $(FLAT_DIR)/netlist_adapter.log 2>&1
	for corner in SS TT FF; do \
	    env $(FLAT_ENV) CORNER=$$corner SDC=constraints/d2d_adapter_func.sdc LAYOUT_DEF=$(OWN_ADAPTER)/$(FLAT_STAGE).def \
	      PARTITION_LEF=$(OWN_MODULE)/d2d_module.lef PARTITION_LIB_$$corner=$(OWN_MODULE)/d2d_module_$$corner.lib \
	      LAYOUT_SPEF=$(OWN_ADAPTER)/d2d_adapter_$$corner.spef \
	      $(TIMING_TOOL) -no_init -exit scripts/clock_pin_transition.tcl > $(FLAT_DIR)/clock_pin_$$corner.log 2>&1; \
	    grep -h "^PASS\|^FAIL\|^END\|rror" $(FLAT_DIR)/clock_pin_$$corner.log; \
	done; \
	for session in func_SS func_FF shift_SS shift_FF func_TT; do mode=$${session%_*}; corner=$${session#*_}; \
	    $(FLAT_ENV) MODE=$$mode CORNER=$$corner SDC=constraints/d2d_adapter_$$mode.sdc \
	      TOP_NETLIST=$(FLAT_DIR)/d2d_adapter.v MODULE_NETLIST=$(FLAT_DIR)/d2d_module.v \
	      TOP_SPEF=$(OWN_ADAPTER)/d2d_adapter_$$corner.spef MODULE_SPEF=$(OWN_MODULE)/d2d_module_$$corner.spef \
	      $(FLAT_TOOL) -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1; \
	    grep -h "^FLAT\|^PASS\|^FAIL\|^NOTE trunk\|^REG_BUS\|^END\|rror" $(FLAT_DIR)/$${mode}_$$corner.log; \
	done; \
	$(PYTHON) scripts/pending.py --pending tb/pending $(FLAT_VERDICTS) $(FLAT_LOGS)

# The bad case must fail flat timing at both corners with every line of its expected list, and its flat
# setup slack at SS must be positive, so that the margin alone fails it. The pending list must then fail
# the case while its failing goals have no rows, pass it once each has one, and fail it again with a row
# under which nothing fails, or with a session that stopped before its end.
FLAT_BAD_DIR := build/gates/flat_bad
FLAT_BAD_CASE := tests/cases/flat_timing_bad
FLAT_BAD_LOGS := $(FLAT_BAD_DIR)/func_SS.log $(FLAT_BAD_DIR)/func_FF.log
flat-timing-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	$(PYTHON) $(FLAT_BAD_CASE)/make_case.py $(FLAT_BAD_DIR)
	for corner in SS FF; do \
	    FLOW_HOME=$(FLOW_HOME) CLOCKS=propagated MODE=func CORNER=$$corner SDC=$(FLAT_BAD_CASE)/adapter.sdc \
	      PARTITION_SDC=$(FLAT_BAD_CASE)/partition.sdc PARTITION_COPIES=2 REG_BUS_SLICES= \
	      CLOCK_LATENCY_FILE=$(FLAT_BAD_CASE)/clock_latency.txt PORT_BUDGETS=$(FLAT_BAD_CASE)/budgets.toml \
	      TOP_NETLIST=$(FLAT_BAD_DIR)/d2d_adapter.v MODULE_NETLIST=$(FLAT_BAD_DIR)/d2d_module.v \
	      TOP_SPEF=$(FLAT_BAD_DIR)/d2d_adapter.spef MODULE_SPEF=$(FLAT_BAD_DIR)/d2d_module.spef \
	      $(FLAT_TOOL) -no_init -exit scripts/flat_timing.tcl > $(FLAT_BAD_DIR)/func_$$corner.log 2>&1 && exit 1; \
	    grep -h "^FAIL" $(FLAT_BAD_DIR)/func_$$corner.log || exit 1; \
	done; \
	while read -r line; do \
	    grep -qF "$$line" $(FLAT_BAD_LOGS) || { echo "missing: $$line"; exit 1; }; \
	done < $(FLAT_BAD_CASE)/expected.txt
	grep -h "^FAIL setup_margin_ss func SS worst setup slack [0-9]" $(FLAT_BAD_DIR)/func_SS.log
	! $(PYTHON) scripts/pending.py --pending /dev/null $(FLAT_FUNC_VERDICTS) $(FLAT_BAD_LOGS) > $(FLAT_BAD_DIR)/pending_none.txt
	for key in trunk_latency_ss setup_margin_ss port_budget_margin macro_derate; do \
	    grep -h "^UNMET $$key:" $(FLAT_BAD_DIR)/pending_none.txt || { echo "missing: UNMET $$key"; exit 1; }; \
	done
	$(PYTHON) scripts/pending.py --pending $(FLAT_BAD_CASE)/pending $(FLAT_FUNC_VERDICTS) $(FLAT_BAD_LOGS)
	! $(PYTHON) scripts/pending.py --pending $(FLAT_BAD_CASE)/pending --pending $(FLAT_BAD_CASE)/pending_stale \
	  $(FLAT_FUNC_VERDICTS) $(FLAT_BAD_LOGS) > $(FLAT_BAD_DIR)/pending_stale.txt
	grep -h "^UNMET" $(FLAT_BAD_DIR)/pending_stale.txt
	[ "$$(grep -c '^UNMET' $(FLAT_BAD_DIR)/pending_stale.txt)" = 1 ] && grep -q "^UNMET clock_insertion: the pending row has nothing" $(FLAT_BAD_DIR)/pending_stale.txt
	grep -v "^END" $(FLAT_BAD_DIR)/func_SS.log > $(FLAT_BAD_DIR)/func_SS_unfinished.log
	! $(PYTHON) scripts/pending.py --pending $(FLAT_BAD_CASE)/pending $(FLAT_FUNC_VERDICTS) \
	  $(FLAT_BAD_DIR)/func_SS_unfinished.log $(FLAT_BAD_DIR)/func_FF.log > $(FLAT_BAD_DIR)/pending_unfinished.txt
	grep -h "^UNMET flat_timing func SS: the session did not finish" $(FLAT_BAD_DIR)/pending_unfinished.txt

# PICTURES OF THE SPARES AND THE REGISTER BUS
# Drawn from the routed DEFs by scripts/layout_picture.py into doc/images (generated files, committed with
# their generator): the partition with its spare cells in red and their ties in orange, and the top with
# its spares in red, their ties in orange and the register-bus repeaters in green.
.PHONY: pictures
pictures: $(OWN_MODULE)/6_final.odb $(OWN_ADAPTER)/6_final.odb
	$(PYTHON) scripts/layout_picture.py --def $(OWN_MODULE)/6_final.def --lef $(ASAP7_CELL_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef \
	  --png doc/images/d2d_module_spares.png --um-per-pixel 0.1 --mark '^spare_tie_=orange' --mark '^spare_=red' --min-mark 4
	$(PYTHON) scripts/layout_picture.py --def $(OWN_ADAPTER)/6_final.def \
	  --lef $(ASAP7_CELL_LEFS) $(ASAP7_LEF)/fakeram7_256x256.lef $(OWN_MODULE)/d2d_module.lef \
	  --png doc/images/d2d_adapter_spares.png --um-per-pixel 0.25 --mark '^spare_tie_=orange' --mark '^spare_=red' \
	  --mark '^regbus_=green' --min-mark 3
	$(PYTHON) scripts/layout_picture.py --def $(OWN_ADAPTER)/6_final.def \
	  --lef $(ASAP7_CELL_LEFS) $(ASAP7_LEF)/fakeram7_256x256.lef $(OWN_MODULE)/d2d_module.lef \
	  --png doc/images/d2d_adapter_mask.png --um-per-pixel 0.25 --mark '^partition_mask_=red' \
	  --mark '^handshake_ready_=magenta' --min-mark 5
