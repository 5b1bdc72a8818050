# Fleabane-D2D build and checks; the tool rules are in tools/*.mk

.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS := d2d_module d2d_adapter

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, and the stamp is rewritten only when their content changes,
# so a checkout or a touch with no edit redoes nothing.
STAMP_DIR := build/stamps
define content_stamp
$(STAMP_DIR)/$(1).md5: FORCE
	@mkdir -p $(STAMP_DIR)
	@cat $(2) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE help model bench bench-module bench-adapter early ci signoff-function
FORCE:

include tools/synth.mk
include tools/pnr.mk
include model/model.mk

help:
	@echo "make synth          synthesis of both levels (build/synth)"
	@echo "make pnr            floorplan, scan and placement of both levels (build/pnr)"
	@echo "make eqcheck        partition netlist against its RTL"
	@echo "make bench          sign-off's design and bench checks on both levels"
	@echo "make early          sign-off's early checks on both levels"
	@echo "make check-floorplan floorplan and scan targets on the placed levels"
	@echo "make model          Murphi protocol models (outside CI)"
	@echo "make ci             what CI runs"

# SIGN-OFF, FUNCTION
bench: bench-module bench-adapter

bench-module:
	$(SIGNOFF) run signoff/d2d_module.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_d2d_module

bench-adapter:
	$(SIGNOFF) run signoff/d2d_adapter.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_d2d_adapter

signoff-function:
	$(SIGNOFF) run signoff/d2d_adapter.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_d2d_adapter

# SIGN-OFF, EARLY
# The partition is judged on its placed DEF, the top on its synthesized netlist.
early: $(PNR_MODULE)/3_place.odb $(SYNTH_DIR)/d2d_adapter/synth.v
	$(SIGNOFF) run signoff/d2d_module.toml --early $(PNR_MODULE)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early_d2d_module
	$(SIGNOFF) run signoff/d2d_adapter.toml --early $(SYNTH_DIR)/d2d_adapter/synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_d2d_adapter

# CI
ci: signoff-function synth eqcheck eqcheck-fault pnr-module-place early check-floorplan check-floorplan-bad
