PROJECT_DIR := $(CURDIR)
BUILD := build
PYTHON ?= python3
SHELL := /bin/bash

DESIGN_JSON_join_partition := designs/join_partition.json
DESIGN_JSON_join_engine := design.json
DESIGN_JSON_join_engine_rtl := design.json

# THE TOP'S FROZEN RTL
# The top's layout is synthesized from its RTL as frozen: the RTL as it stands with the changes after the
# freeze (eco/join_engine/after_freeze.patch) taken back. The top's ECO stage carries those changes into the
# routed database, and join_engine_rtl, the RTL as it stands, is what its netlist is proved against. The
# folder is written afresh each time; synthesis follows its content.
LAYOUT_RTL := $(BUILD)/join_engine/frozen_rtl
AFTER_FREEZE_PATCH := eco/join_engine/after_freeze.patch
$(LAYOUT_RTL)/files.f: FORCE
	@rm -rf $(LAYOUT_RTL) && mkdir -p $(LAYOUT_RTL)
	@for file in $$($(PYTHON) scripts/file_list.py design.json); do \
	  mkdir -p $(LAYOUT_RTL)/$$(dirname $$file) && cp $$file $(LAYOUT_RTL)/$$file || exit 1; \
	done
	@patch -R -p1 -s -f -F0 --no-backup-if-mismatch -d $(LAYOUT_RTL) < $(AFTER_FREEZE_PATCH) \
	  || { echo "$(AFTER_FREEZE_PATCH) does not take back from the RTL as it stands"; exit 1; }
	@$(PYTHON) scripts/file_list.py design.json | sed 's|^|$(LAYOUT_RTL)/|' > $@

ROUTE_FILES := flow/common/route.mk tools/route_eco.tcl $(wildcard flow/common/*_cts.tcl)
VIEW_FILES := flow/common/write_views.tcl flow/common/picture.tcl
FLOW_FILES_join_partition := $(filter-out $(ROUTE_FILES) $(VIEW_FILES),$(wildcard flow/join_partition/* flow/common/*)) constraints/join_partition/flow.sdc
FLOW_FILES_join_engine := $(filter-out $(ROUTE_FILES) $(VIEW_FILES),$(wildcard flow/join_engine/* flow/common/*)) constraints/join_engine/flow.sdc \
	tools/join_engine_final_report.tcl

include tools/flow.mk
include tools/xcheck.mk
include tools/netlist_sim.mk
include tools/sta.mk
include tools/views.mk
include tools/eco.mk
include tools/bench.mk
include tools/ir_flat.mk

.PHONY: all synth place model ci pictures clean FORCE

.DEFAULT_GOAL := all
all: $(BUILD)/join_partition/final.def $(BUILD)/join_engine/final.def

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Synthesis also hashes the list
# of modules that it keeps whole.
SYNTH_FILES_join_partition = $(PYTHON) scripts/file_list.py $(DESIGN_JSON_join_partition)
SYNTH_FILES_join_engine = cat $(LAYOUT_RTL)/files.f
SYNTH_FILES_join_engine_rtl = $(PYTHON) scripts/file_list.py $(DESIGN_JSON_join_engine_rtl)
SYNTH_SDC_join_partition := constraints/join_partition/flow.sdc
SYNTH_SDC_join_engine := constraints/join_engine/flow.sdc
SYNTH_SDC_join_engine_rtl := constraints/join_engine/flow.sdc
$(BUILD)/stamps/join_engine.synth.sha: $(LAYOUT_RTL)/files.f
$(BUILD)/stamps/%.synth.sha: FORCE
	@mkdir -p $(@D)
	@{ cat $$($(SYNTH_FILES_$*)) tools/synth.tcl $(SYNTH_SDC_$*); \
	  $(PYTHON) scripts/file_list.py --synthesis $(DESIGN_JSON_$*); \
	  echo "$(SYNTH_KEEP_MODULES_$*)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BUILD)/stamps/%.flow.sha: FORCE
	@mkdir -p $(@D)
	@cat $(FLOW_FILES_$*) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BUILD)/stamps/%.route.sha: FORCE
	@mkdir -p $(@D)
	@cat $(ROUTE_FILES) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(eval $(call synth_rule,join_partition,join_partition,))
$(eval $(call synth_rule,join_engine,join_engine,join_partition))
$(eval $(call synth_rule,join_engine_rtl,join_engine,join_partition))
$(eval $(call flow_rule,join_partition))
$(eval $(call flow_rule,join_engine))
$(eval $(call export_rule,join_partition))
$(eval $(call export_rule,join_engine))
$(eval $(call route_check_rule,join_partition))
$(eval $(call route_check_rule,join_engine))
$(eval $(call final_rule,join_partition))
$(eval $(call final_rule,join_engine))
$(eval $(call check_rule,join_partition))
$(eval $(call check_rule,join_engine))
$(eval $(call equiv_rule,join_partition))
$(eval $(call equiv_rule,join_engine))

# The top is placed against the partition's views.
$(BUILD)/join_engine/placed.stamp: $(BUILD)/join_partition/views/join_partition.lef

synth: $(BUILD)/join_partition/synth/synth.v $(BUILD)/join_engine/synth/synth.v $(BUILD)/join_engine_rtl/synth/synth.v

place: $(BUILD)/join_partition/placed.stamp $(BUILD)/join_engine/placed.stamp

.PHONY: views
views: $(addprefix views-,$(VIEWS_LEVELS))

ci:
	bash scripts/ci.sh

# The top's IR feed points follow the outline.
signoff/join_engine.power.toml: scripts/bump_sources.py flow/join_engine/config.mk
	$(PYTHON) scripts/bump_sources.py $$(awk '/^export (PART_WIDTH|PART_HEIGHT|CHANNEL_WIDTH|SPINE_HEIGHT) /{v[$$2] = $$4} \
	  END {print 2 * v["PART_WIDTH"] + v["CHANNEL_WIDTH"], 2 * v["PART_HEIGHT"] + v["SPINE_HEIGHT"]}' flow/join_engine/config.mk) > $@

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

FORCE:

# LAYOUT PICTURES
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS_join_partition := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeregfile_64x64.lef
PICTURE_LEFS_join_engine := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_LEF)/fakeregfile_128x64.lef $(BUILD)/join_partition/views/join_partition.lef

PICTURE_UNITS_join_engine := 'u_ingress_r*' 'u_ingress_s*' 'u_dispatch*' 'u_egress_merge*' 'u_pass_w*' 'u_pass_m*' \
	'u_pass_e*' 'u_order_log*' 'u_key_hash*' 'u_ts_merge*' 'u_ahb_regs*' 'u_jtag_tap*'
PICTURE_UNITS_join_partition := 'u_lane*' 'u_win*' 'u_inq*' 'u_res*' 'u_match*' 'u_bist*'
PICTURE_BLOCK_join_engine := --block-def $(BUILD)/join_partition/placed.def
CONGESTION_REPORT_join_engine := $(BUILD)/join_engine/orfs/reports/asap7/join_engine/base/congestion.rpt

runs/images/%-placed.png: $(BUILD)/%/placed.def flow/common/picture_layout.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/common/picture_layout.py --def $< --lef $(PICTURE_LEFS_$*) $(PICTURE_BLOCK_$*) \
	  --units $(PICTURE_UNITS_$*) --title "$* placed" --out $(PROJECT_DIR)/$@ > $(BUILD)/$*/picture.log 2>&1

runs/images/join_engine-congestion.png: $(BUILD)/join_engine/final.def flow/common/picture_layout.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/common/picture_layout.py --def $< --lef $(PICTURE_LEFS_join_engine) \
	  --block-def $(BUILD)/join_partition/final.def --congestion $(CONGESTION_REPORT_join_engine) \
	  --title "join_engine global-route overflow" --out $(PROJECT_DIR)/$@ > $(BUILD)/join_engine/picture_congestion.log 2>&1

runs/images/%-routed.png: $(BUILD)/%/final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_DEF=$< PICTURE_RESOLUTION=1.0 PICTURE_FILE=$(PROJECT_DIR)/$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1

pictures: runs/images/join_partition-placed.png runs/images/join_engine-placed.png \
	runs/images/join_partition-routed.png runs/images/join_engine-routed.png runs/images/join_engine-congestion.png

# SIGN-OFF
# Each level is built from the committed files and judged by one whole sign-off run at a time; the project's
# own checks then run on the final netlists and databases. Every step runs, and the target fails at the end
# if any step failed.
SIGNOFF_LEVELS := join_partition_eco join_engine_eco
PROJECT_CHECKS := scan-flush netlist-xcheck netlist-bist flat-timing clock-report-join_partition clock-report-join_engine \
	check-floorplan-routed-join_partition check-floorplan-routed-join_engine ir-figures ir-flat bench-backlog
# The project's checks read both levels' ECOs. The partition's changes only supply vias, so its database checks
# read the flow's partition.
ECO_TOP := $(BUILD)/join_engine_eco
FINAL_NETLISTS := NETLIST_join_partition=$(BUILD)/join_partition_eco/final.v NETLIST_join_engine=$(ECO_TOP)/final.v \
	STA_DB_join_engine=$(ECO_TOP)/eco.odb STA_NETLIST_join_engine=$(ECO_TOP)/final.v STA_SPEF_join_engine=$(ECO_TOP)/final.spef \
	CHECK_DB_join_engine=$(ECO_TOP)/eco.odb

.PHONY: signoff project-checks ir-figures ir-figures-fault $(addprefix signoff-,join_partition join_engine join_partition_eco join_engine_eco)

signoff-join_partition: $(BUILD)/join_partition/final.def
	signoff run signoff/join_partition.toml --out $(BUILD)/signoff/join_partition

signoff-join_engine: $(BUILD)/join_engine/final.def $(BUILD)/join_partition/views/join_partition.lef
	signoff run signoff/join_engine.toml --out $(BUILD)/signoff/join_engine

# Each level after its ECO stage
signoff-join_partition_eco: $(BUILD)/join_partition_eco/views/join_partition.lef
	signoff run signoff/join_partition_eco.toml --out $(BUILD)/signoff/join_partition_eco

signoff-join_engine_eco: $(BUILD)/join_engine_eco/final.gds $(BUILD)/join_engine_rtl/synth/synth.v
	signoff run signoff/join_engine_eco.toml --out $(BUILD)/signoff/join_engine_eco

project-checks: $(BUILD)/join_partition_eco/final.def $(BUILD)/join_engine_eco/final.def
	@status=0; \
	for target in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(FINAL_NETLISTS) || { status=1; echo "failed: $$target"; }; \
	done; \
	exit $$status

# STATIC IR DROP AT 1x AND 1.25x
# Both levels' drops at the sustained workload's power, from the last whole sign-off run of each, against the
# limits at 1x and the requirements' 3% (shared as 1.0% and 3.0% whole) at 1.25 times that power. The fault
# run reads a copy of the partition's report with its drop raised past its share, and must fail.
IR_REPORTS = join_partition=$(BUILD)/signoff/join_partition_eco/report.json,signoff/join_partition.limits.toml \
	join_engine=$(BUILD)/signoff/join_engine_eco/report.json,signoff/join_engine.limits.toml

# The script's verdict is the target's, so its table is written first and shown after.
ir-figures:
	$(PYTHON) scripts/ir_figures.py $(IR_REPORTS) > $(BUILD)/ir_figures.txt; status=$$?; cat $(BUILD)/ir_figures.txt; exit $$status

ir-figures-fault:
	@mkdir -p $(BUILD)/faults
	$(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  r['checks']['ir']['items'] = [dict(i, text='0.9 % (planted)') for i in r['checks']['ir']['items']]; \
	  json.dump(r, open(sys.argv[2], 'w'))" $(BUILD)/signoff/join_partition_eco/report.json $(BUILD)/faults/ir_report.json
	! $(PYTHON) scripts/ir_figures.py join_partition=$(BUILD)/faults/ir_report.json,signoff/join_partition.limits.toml
	@echo "planted IR drop over the partition's share caught"

signoff:
	@status=0; \
	for target in $(addprefix signoff-,$(SIGNOFF_LEVELS)) project-checks; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "failed: $$target"; }; \
	done; \
	exit $$status
