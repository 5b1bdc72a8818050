# SYNTHESIS
# Both levels at the slow corner, the partition out of context and the top with the partition as a black box.
SYNTH_DIR := build/synth
SYNTH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_MODULE_RTL := $(call SYNTH_RTL,designs/d2d_module.json)
SYNTH_TOP_RTL := $(call SYNTH_RTL,design.json)
SYNTH_DEPTHS := 2 3 4 5 6

.PHONY: synth synth-module synth-top synth-depths equivalence equivalence-fault

synth: synth-module synth-top

synth-module: $(SYNTH_DIR)/d2d_module/synth.v

synth-top: $(SYNTH_DIR)/d2d_adapter/synth.v

$(eval $(call content_stamp,SYNTH_DIR_d2d_module_synth_v,tools/synth.tcl constraints/d2d_module_flow.sdc constraints/d2d_module_interfaces.sdc $(SYNTH_MODULE_RTL)))
$(SYNTH_DIR)/d2d_module/synth.v: $(STAMP_DIR)/SYNTH_DIR_d2d_module_synth_v.md5
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl d2d_module $(@D) - $(SYNTH_MODULE_RTL) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)
	@grep -E '^(cells|area|worst slack)' $(@D)/results.txt

$(eval $(call content_stamp,SYNTH_DIR_d2d_adapter_synth_v,tools/synth.tcl constraints/d2d_adapter_flow.sdc constraints/d2d_adapter_interfaces.sdc $(SYNTH_TOP_RTL)))
$(SYNTH_DIR)/d2d_adapter/synth.v: $(STAMP_DIR)/SYNTH_DIR_d2d_adapter_synth_v.md5
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl d2d_adapter $(@D) - $(SYNTH_TOP_RTL) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)
	@grep -E '^(cells|area|worst slack)' $(@D)/results.txt

# LAYOUT BASE OF THE TOP
# The top is placed and routed from the RTL that flow/d2d_adapter/base_rtl.patch makes of rtl/, and the routed
# database takes the rest by a scripted ECO (flow/d2d_adapter/mask_eco.tcl). The copy keeps the sources'
# relative paths, so its netlist equals one synthesized from that RTL in place.
SYNTH_BASE_SRC := $(SYNTH_DIR)/d2d_adapter_base_src
$(eval $(call content_stamp,SYNTH_DIR_d2d_adapter_base_synth_v,tools/synth.tcl constraints/d2d_adapter_flow.sdc constraints/d2d_adapter_interfaces.sdc $(SYNTH_TOP_RTL) flow/d2d_adapter/base_rtl.patch))
$(SYNTH_DIR)/d2d_adapter_base/synth.v: $(STAMP_DIR)/SYNTH_DIR_d2d_adapter_base_synth_v.md5
	rm -rf $(SYNTH_BASE_SRC) && mkdir -p $(SYNTH_BASE_SRC) $(@D)
	cp -r rtl $(SYNTH_BASE_SRC)/
	patch -d $(SYNTH_BASE_SRC) -p1 --no-backup-if-mismatch < flow/d2d_adapter/base_rtl.patch > $(SYNTH_BASE_SRC)/patch.log || { cat $(SYNTH_BASE_SRC)/patch.log; exit 1; }
	gatesyn tools/synth.tcl d2d_adapter $(@D) - $(addprefix $(SYNTH_BASE_SRC)/,$(SYNTH_TOP_RTL)) > $(@D).log 2>&1 || (tail -20 $(@D).log; exit 1)
	@grep -E '^(cells|area|worst slack)' $(@D)/results.txt

# Partition cell count at each DESKEW_DEPTH, which sets the parameter's default
synth-depths:
	@for depth in $(SYNTH_DEPTHS); do \
	    gatesyn tools/synth.tcl d2d_module $(SYNTH_DIR)/depth_$$depth $$depth $(SYNTH_MODULE_RTL) > $(SYNTH_DIR)/depth_$$depth.log 2>&1 || exit 1; \
	    echo "DESKEW_DEPTH $$depth: $$(grep -E '^(cells|area|worst slack)' $(SYNTH_DIR)/depth_$$depth/results.txt | tr '\n' ' ')"; \
	done

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so the netlist, reference and hints are
# copied one folder below a real working folder. Arguments: netlist, reference (its .boxes beside it), synthesis
# folder (hints), list of library files, working folder, and job lines beyond the common ones, each quoted.
define EQCHECK_RUN
rm -rf $(5) && mkdir -p $(5)/in && \
cp $(1) $(5)/in/netlist.v && cp $(2) $(5)/in/reference.v && cp $(2).boxes $(5)/in/reference.v.boxes && \
cp -r $(3)/hints $(5)/in/ && \
work=$$(readlink -f $(5)) && \
libraries=$$(sed "s/.*/'&'/" $(4) | paste -sd,); \
clock_gates=$$(sed -n 's/^# the job needs clock_gates: //p' $(3)/hints/hints.lec); \
printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: 'd2d_module'" \
    "verilog_design2_top: 'd2d_module'" \
    "liberty_files: [$$libraries]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk_core']" \
    "clock_gates: $${clock_gates:-as_cells}" \
    "hints: ['in/hints']" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    "threads: 4" \
    "budget_wall_s: 1800" $(6) > $$work/job.yaml; \
cd $$work && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
tail -1 run.log; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

# The synthesized netlist, against the reference that synthesis wrote
equivalence: $(SYNTH_DIR)/d2d_module/synth.v
	$(call EQCHECK_RUN,$(SYNTH_DIR)/d2d_module/synth.v,$(SYNTH_DIR)/d2d_module/reference.v,$(SYNTH_DIR)/d2d_module,$(SYNTH_DIR)/d2d_module/libraries.txt,$(SYNTH_DIR)/eqcheck_d2d_module)

# The inverter that drives tx_lane[0] becomes a buffer in a copy of the netlist. The check must find the
# difference (exit 1); no answer (exit 2) fails this target as well.
equivalence-fault: $(SYNTH_DIR)/d2d_module/synth.v
	rm -rf $(SYNTH_DIR)/fault && mkdir -p $(SYNTH_DIR)/fault
	perl -0pe 's/INVx\d+_ASAP7_75t_([RL]) (\S+) \(\n(\s+)\.Y\(tx_lane\[0\]\)/BUFx2_ASAP7_75t_$$1 $$2 (\n$$3.Y(tx_lane[0])/' \
	  $(SYNTH_DIR)/d2d_module/synth.v > $(SYNTH_DIR)/fault/synth.v
	! cmp -s $(SYNTH_DIR)/fault/synth.v $(SYNTH_DIR)/d2d_module/synth.v
	status=0; ( $(call EQCHECK_RUN,$(SYNTH_DIR)/fault/synth.v,$(SYNTH_DIR)/d2d_module/reference.v,$(SYNTH_DIR)/d2d_module,$(SYNTH_DIR)/d2d_module/libraries.txt,$(SYNTH_DIR)/eqcheck_fault) ) || status=$$?; \
	    test $$status -eq 1

# Files that synthesis writes beside its netlist
$(SYNTH_DIR)/d2d_module/libraries.txt $(SYNTH_DIR)/d2d_module/reference.v: $(SYNTH_DIR)/d2d_module/synth.v ;
