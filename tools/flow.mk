# Tool commands and the rules that run them. The rest of the build names no tool.

SYNTH_TOOL := gatesyn
PNR_TOOL_EXE := $(shell command -v laypnr)
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_THREADS ?= 8
FLOW_CORES ?= 8

export FLOW_HOME ?= /opt/orfs/flow

# SYNTHESIS
# $(1) level, $(2) top, $(3) blackboxes
define synth_rule
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/stamps/$(1).synth.sha tools/synth.tcl
	@mkdir -p $$(@D)
	$(PYTHON) scripts/file_list.py $(DESIGN_JSON_$(1)) > $(BUILD)/$(1)/synth/files.f
	cd $(PROJECT_DIR) && SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(2) $(BUILD)/$(1)/synth \
	  $(BUILD)/$(1)/synth/files.f constraints/$(1)/flow.sdc $(3) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|cells" $(BUILD)/$(1)/synth/synth.log | tail -5
endef

# PLACE AND ROUTE
# The stock flow's steps run on the router named here, from the synthesized netlist.
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
ORFS_MAKE = env OPENROAD_EXE=$(PNR_TOOL_EXE) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(FLOW_CORES) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$(1)/orfs \
	-o $(PROJECT_DIR)/$(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(PROJECT_DIR)/$(call ORFS_RESULTS,$(1))/1_2_yosys.sdc

define flow_rule
$(call ORFS_RESULTS,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/synth.v constraints/$(1)/flow.sdc
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/synth/synth.v $$@
	cp constraints/$(1)/flow.sdc $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc

$(BUILD)/$(1)/placed.stamp: $(call ORFS_RESULTS,$(1))/1_2_yosys.v $(BUILD)/stamps/$(1).flow.sha
	$(call ORFS_MAKE,$(1)) place
	touch $$@
endef
