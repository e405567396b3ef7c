# Tool commands and the rules that run them. The rest of the build names no tool.

SYNTH_TOOL := gatesyn
PNR_TOOL_EXE := $(shell command -v laypnr)
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_THREADS ?= 8
SYNTH_KEEP_MODULES_join_engine := pass_stage ahb_regs jtag_tap ingress egress ts_merge counters cfg_sync
SYNTH_KEEP_MODULES_join_engine_rtl := $(SYNTH_KEEP_MODULES_join_engine)
FLOW_CORES ?= 8

export FLOW_HOME ?= /opt/orfs/flow

# SYNTHESIS
# The top's layout (join_engine) is synthesized from its frozen RTL, and join_engine_rtl from its RTL as it
# stands, for the ECO's equivalence and sign-off.
# $(1) level, $(2) top, $(3) blackboxes
define synth_rule
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/stamps/$(1).synth.sha tools/synth.tcl
	@mkdir -p $$(@D)
	$(SYNTH_FILES_$(1)) > $(BUILD)/$(1)/synth/files.f
	cd $(PROJECT_DIR) && SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES_$(1))" $(SYNTH_TOOL) tools/synth.tcl $(2) $(BUILD)/$(1)/synth \
	  $(BUILD)/$(1)/synth/files.f $(SYNTH_SDC_$(1)) $(3) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|cells" $(BUILD)/$(1)/synth/synth.log | tail -5
endef

# PLACE AND ROUTE
# The stock flow's steps run on the router named here, from the synthesized netlist. Its make is told that
# the netlist is old, so a new netlist clears the stock flow's results, and the flow starts again.
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
# The routed repair and the top's final extraction use the router's own commands, so their hooks stand here.
ORFS_HOOKS_join_partition = POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/tools/route_eco.tcl
ORFS_HOOKS_join_engine = POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/tools/route_eco.tcl \
	PRE_FINAL_REPORT_TCL=$(PROJECT_DIR)/tools/join_engine_final_report.tcl
ORFS_MAKE = env OPENROAD_EXE=$(PNR_TOOL_EXE) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(FLOW_CORES) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk $(ORFS_HOOKS_$(1)) \
	WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$(1)/orfs \
	-o $(PROJECT_DIR)/$(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(PROJECT_DIR)/$(call ORFS_RESULTS,$(1))/1_2_yosys.sdc

define flow_rule
$(call ORFS_RESULTS,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/synth.v constraints/$(1)/flow.sdc
	@mkdir -p $$(@D)
	rm -f $(call ORFS_RESULTS,$(1))/[1-6]_*
	cp $(BUILD)/$(1)/synth/synth.v $$@
	cp constraints/$(1)/flow.sdc $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc

$(BUILD)/$(1)/placed.stamp: $(call ORFS_RESULTS,$(1))/1_2_yosys.v $(BUILD)/stamps/$(1).flow.sha
	rm -f $(call ORFS_RESULTS,$(1))/[2-6]_*
	$(call ORFS_MAKE,$(1)) place
	touch $$@

# Clock tree, routing, fill and the final GDS restart from the placed database.
$(BUILD)/$(1)/routed.stamp: $(BUILD)/$(1)/placed.stamp $(BUILD)/stamps/$(1).route.sha
	rm -f $(call ORFS_RESULTS,$(1))/[4-6]_*
	$(call ORFS_MAKE,$(1)) finish
	touch $$@
endef

# HARDENED VIEWS
# Each corner's Liberty is written in a session of its own, from an SDC without driving cells.
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
define view_libs
$(foreach group,AO_$(2)_$(1)_nldm_211120 INVBUF_$(2)_$(1)_nldm_220122 OA_$(2)_$(1)_nldm_211120 SIMPLE_$(2)_$(1)_nldm_211120,$(PLATFORM_LIB)/asap7sc7p5t_$(group).lib.gz) \
$(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib
endef
PARTITION_VIEW_LIBS_SS = $(call view_libs,SS,LVT) $(call view_libs,SS,SLVT) $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeregfile_64x64.lib
PARTITION_VIEW_LIBS_FF = $(call view_libs,FF,LVT) $(call view_libs,FF,SLVT) $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeregfile_64x64.lib
PARTITION_VIEW_LIBS_TT = $(call view_libs,TT,LVT) $(call view_libs,TT,SLVT) $(PLATFORM_LIB)/fakeram_256x128.lib $(PLATFORM_LIB)/fakeregfile_64x64.lib
LIBS_SLOW_join_partition = $(PARTITION_VIEW_LIBS_SS)
LIBS_FAST_join_partition = $(PARTITION_VIEW_LIBS_FF)
LIBS_SLOW_join_engine = $(call view_libs,SS,LVT) $(call view_libs,SS,SLVT) $(PLATFORM_LIB)/fakeregfile_128x64.lib $(BUILD)/join_partition/views/join_partition_slow.lib
LIBS_FAST_join_engine = $(call view_libs,FF,LVT) $(call view_libs,FF,SLVT) $(PLATFORM_LIB)/fakeregfile_128x64.lib $(BUILD)/join_partition/views/join_partition_fast.lib
PARTITION_VIEW_STAGE ?= 6_final

$(BUILD)/join_partition/views/join_partition.lef: $(BUILD)/join_partition/routed.stamp flow/common/write_views.tcl
	@mkdir -p $(@D)
	grep -v set_driving_cell $(call ORFS_RESULTS,join_partition)/$(PARTITION_VIEW_STAGE).sdc > $(@D)/views.sdc
	for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(PARTITION_VIEW_LIBS_SS)";; fast) libs="$(PARTITION_VIEW_LIBS_FF)";; *) libs="$(PARTITION_VIEW_LIBS_TT)";; esac; \
	  VIEW_LIBS="$$libs" VIEW_DB=$(call ORFS_RESULTS,join_partition)/$(PARTITION_VIEW_STAGE).odb VIEW_SDC=$(@D)/views.sdc \
	  VIEW_SPEF=$(call ORFS_RESULTS,join_partition)/$(PARTITION_VIEW_STAGE).spef VIEW_DIR=$(@D) VIEW_NAME=join_partition \
	  VIEW_CORNER=$$corner $(PNR_TOOL_EXE) -exit flow/common/write_views.tcl > $(@D)/views_$$corner.log 2>&1 \
	  || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	cp $(call ORFS_RESULTS,join_partition)/6_final.gds $(@D)/join_partition.gds

# PLACED DEF AND NETLIST
# Sign-off and the open tools read the layout as DEF, since only the router reads its own database.
define export_rule
$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/placed.stamp
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(call ORFS_RESULTS,$(1))/3_place.odb $$@ $(BUILD)/$(1)/placed.v > $(BUILD)/$(1)/export.tcl
	$(PNR_TOOL_EXE) -exit $(BUILD)/$(1)/export.tcl > $(BUILD)/$(1)/export.log 2>&1 || (tail -20 $(BUILD)/$(1)/export.log; exit 1)
endef

# FINAL VIEWS
# Sign-off reads the routed layout as DEF and GDS, next to the final netlist.
define final_rule
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/routed.stamp
	cp $(call ORFS_RESULTS,$(1))/6_final.def $$@
	cp $(call ORFS_RESULTS,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call ORFS_RESULTS,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $(call ORFS_RESULTS,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	cp $(call ORFS_RESULTS,$(1))/6_final.sdc $(BUILD)/$(1)/final.sdc
endef

# ROUTED RESULT
# Router DRC violations and negative routed slack fail the check unless a pending row admits them. The rows
# flow_route_drc_LEVEL, flow_route_setup_LEVEL and flow_route_hold_LEVEL begin with their figure, the most
# violations ("5 router violations") or the worst slack ("-15.0 ps"), and a worse figure fails.
ORFS_LOGS = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base
ORFS_REPORTS = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
ROUTE_LOG_FILE = $(call ORFS_LOGS,$(1))/5_2_route.log
# $(1) level, and in place of the real files $(2) log, $(3) DRC report, $(4) pending list
ROUTE_CHECK = ROUTE_LOG=$(or $(2),$(call ROUTE_LOG_FILE,$(1))) ROUTE_DRC=$(or $(3),$(call ORFS_REPORTS,$(1))/5_route_drc.rpt) \
	ROUTE_PENDING=$(or $(4),signoff/pending) bash tools/route_check.sh $(1)

# Each fault is planted in a copy of the routed log or DRC report and checked against the real pending list,
# except the unlisted short, which reads an empty list. The check must fail on each for the planted reason.
ROUTE_SLACK_LINE = { grep '\[INFO RCX-0911\]' $(call ROUTE_LOG_FILE,$(1)) || grep '\[INFO RCX-0910\]' $(call ROUTE_LOG_FILE,$(1)); } | tail -1
# Planted slack of $(2) kind, at $(3) ps or 1 ps worse than its pending row, whichever is lower
ROUTE_SLACK_FAULT = $(shell awk '$$1 == "flow_route_$(2)_$(1)" { figure = $$2 } \
	END { worse = figure - 1; printf "%.3f", (worse < $(3) ? worse : $(3)) }' signoff/pending)
define route_check_rule
route-check-$(1): $(BUILD)/$(1)/routed.stamp
	$(call ROUTE_CHECK,$(1))

route-check-fault-$(1): $(BUILD)/$(1)/routed.stamp
	@mkdir -p $(BUILD)/faults/$(1)
	sed '/RCX-091[01]/d' $(call ROUTE_LOG_FILE,$(1)) > $(BUILD)/faults/$(1)/no_slack.log
	cp $(call ROUTE_LOG_FILE,$(1)) $(BUILD)/faults/$(1)/hold.log
	$(call ROUTE_SLACK_LINE,$(1)) | sed 's/hold slack [^,]*/hold slack $$(call ROUTE_SLACK_FAULT,$(1),hold,-40)/' >> $(BUILD)/faults/$(1)/hold.log
	cp $(call ROUTE_LOG_FILE,$(1)) $(BUILD)/faults/$(1)/setup.log
	$(call ROUTE_SLACK_LINE,$(1)) | sed 's/setup slack [^,]*/setup slack $$(call ROUTE_SLACK_FAULT,$(1),setup,-1)/' >> $(BUILD)/faults/$(1)/setup.log
	cp $(call ORFS_REPORTS,$(1))/5_route_drc.rpt $(BUILD)/faults/$(1)/many.rpt
	awk 'BEGIN { for (n = 1; n <= 500; n++) printf "violation type: Short\n\tsrcs: net:planted_%d net:planted_%d\n", n, n }' \
	  >> $(BUILD)/faults/$(1)/many.rpt
	cp $(call ORFS_REPORTS,$(1))/5_route_drc.rpt $(BUILD)/faults/$(1)/short.rpt
	printf 'violation type: Short\n\tsrcs: net:planted_a net:planted_b\n' >> $(BUILD)/faults/$(1)/short.rpt
	: > $(BUILD)/faults/$(1)/empty_pending
	grep -v '^flow_route_drc_$(1)[[:space:]]' signoff/pending > $(BUILD)/faults/$(1)/pending
	echo 'flow_route_drc_$(1)  0 to 5 router violations' >> $(BUILD)/faults/$(1)/pending

	! $(call ROUTE_CHECK,$(1),$(BUILD)/faults/$(1)/no_slack.log) > $(BUILD)/faults/$(1)/no_slack.txt
	grep "FAIL $(1): no router slack line" $(BUILD)/faults/$(1)/no_slack.txt
	! $(call ROUTE_CHECK,$(1),$(BUILD)/faults/$(1)/hold.log) > $(BUILD)/faults/$(1)/hold.txt
	grep "FAIL $(1): hold slack $$(call ROUTE_SLACK_FAULT,$(1),hold,-40) ps" $(BUILD)/faults/$(1)/hold.txt
	! $(call ROUTE_CHECK,$(1),$(BUILD)/faults/$(1)/setup.log) > $(BUILD)/faults/$(1)/setup.txt
	grep "FAIL $(1): setup slack $$(call ROUTE_SLACK_FAULT,$(1),setup,-1) ps" $(BUILD)/faults/$(1)/setup.txt
	! $(call ROUTE_CHECK,$(1),,$(BUILD)/faults/$(1)/many.rpt) > $(BUILD)/faults/$(1)/many.txt
	grep "FAIL $(1): [0-9]* router DRC violations in $(BUILD)/faults/$(1)/many.rpt" $(BUILD)/faults/$(1)/many.txt
	! $(call ROUTE_CHECK,$(1),,$(BUILD)/faults/$(1)/short.rpt,$(BUILD)/faults/$(1)/empty_pending) > $(BUILD)/faults/$(1)/short.txt
	grep "FAIL $(1): [0-9]* router DRC violations.*not listed" $(BUILD)/faults/$(1)/short.txt
	! $(call ROUTE_CHECK,$(1),,,$(BUILD)/faults/$(1)/pending) > $(BUILD)/faults/$(1)/row.txt
	grep "FAIL $(1): flow_route_drc_$(1) .* does not begin with its figure" $(BUILD)/faults/$(1)/row.txt
	! $(call ROUTE_CHECK,$(1),$(BUILD)/faults/$(1)/missing.log) > $(BUILD)/faults/$(1)/missing.txt
	grep "FAIL $(1): .*missing.log is missing" $(BUILD)/faults/$(1)/missing.txt
	@echo "planted route faults caught: no slack line, hold, setup, 500 violations, an unlisted short, an unreadable row, no log"
endef

# OWN CHECKS ON THE FLOW'S DATABASES
CHECK_UTILIZATION_join_partition := 63
CHECK_UTILIZATION_join_engine := 64
CHECK_TOP_LAYER_join_partition := M6
CHECK_TOP_LAYER_join_engine := M7
CHECK_CHAINS_join_partition := 16
CHECK_CHAINS_join_engine := 8

define check_rule
check-floorplan-$(1): $(BUILD)/$(1)/placed.stamp
	printf 'read_db %s\nsource scripts/check_floorplan.tcl\n' $(call ORFS_RESULTS,$(1))/2_floorplan.odb > $(BUILD)/$(1)/check_floorplan_1.tcl
	printf 'read_db %s\nsource scripts/check_floorplan.tcl\n' $(call ORFS_RESULTS,$(1))/3_place.odb > $(BUILD)/$(1)/check_floorplan_2.tcl
	CHECK_LEVEL=$(1) CHECK_ITEMS=utilization CHECK_UTILIZATION=$(CHECK_UTILIZATION_$(1)) CHECK_TOP_LAYER=$(CHECK_TOP_LAYER_$(1)) \
	  MAX_ROUTING_LAYER=$(CHECK_TOP_LAYER_$(1)) SCAN_CHAINS=$(CHECK_CHAINS_$(1)) \
	  $(PNR_TOOL_EXE) -exit $(BUILD)/$(1)/check_floorplan_1.tcl 2>&1 | grep -E "^(PASS|FAIL|FLOORPLAN)" | tee $(BUILD)/$(1)/check_floorplan.txt
	CHECK_LEVEL=$(1) CHECK_ITEMS="slvt pins macros keep_outs layers chains" CHECK_UTILIZATION=$(CHECK_UTILIZATION_$(1)) \
	  CHECK_TOP_LAYER=$(CHECK_TOP_LAYER_$(1)) MAX_ROUTING_LAYER=$$$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk) \
	  SCAN_CHAINS=$(CHECK_CHAINS_$(1)) \
	  $(PNR_TOOL_EXE) -exit $(BUILD)/$(1)/check_floorplan_2.tcl 2>&1 | grep -E "^(PASS|FAIL|FLOORPLAN)" | tee -a $(BUILD)/$(1)/check_floorplan.txt
	! grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/$(1)/check_floorplan.txt
	test $$$$(grep -c "FLOORPLAN CHECK PASS" $(BUILD)/$(1)/check_floorplan.txt) -eq 2

$(BUILD)/$(1)/check_flow.tcl: $(BUILD)/$(1)/placed.stamp
	printf 'source flow/common/corners.tcl\nread_db %s\nread_sdc %s\nsource $$(FLOW_HOME)/platforms/asap7/setRC.tcl\nestimate_parasitics -placement\nsource scripts/check_flow.tcl\n' \
	  $(call ORFS_RESULTS,$(1))/3_place.odb $(call ORFS_RESULTS,$(1))/3_place.sdc > $$@

check-flow-$(1): $(BUILD)/$(1)/check_flow.tcl
	CHECK_DIR=$(BUILD)/$(1) CHECK_LEVEL=$(1) CHECK_STAGE=place PROJECT_DIR=$(PROJECT_DIR) LIBS_SLOW="$(LIBS_SLOW_$(1))" LIBS_FAST="$(LIBS_FAST_$(1))" \
	  $(PNR_TOOL_EXE) -exit $(BUILD)/$(1)/check_flow.tcl 2>&1 | grep -E "^(PASS|FAIL|FLOW)" | tee $(BUILD)/$(1)/check_flow.txt
	grep -q "FLOW CHECK PASS" $(BUILD)/$(1)/check_flow.txt

# The fault run reads a copy of the pending list whose placed-slack rows for the level admit 0.0 ps, so the
# level's negative placed slack must fail against its row's figure.
check-flow-fault-$(1): $(BUILD)/$(1)/check_flow.tcl
	@mkdir -p $(BUILD)/faults/$(1)
	sed -E 's/^(flow_place_[a-z]+_[a-z]+_$(1)[[:space:]]+)[-+]?[0-9.]+ ps/\10.0 ps/' signoff/pending > $(BUILD)/faults/$(1)/place_pending
	CHECK_PENDING=$(BUILD)/faults/$(1)/place_pending CHECK_DIR=$(BUILD)/$(1) CHECK_LEVEL=$(1) CHECK_STAGE=place \
	  PROJECT_DIR=$(PROJECT_DIR) LIBS_SLOW="$(LIBS_SLOW_$(1))" LIBS_FAST="$(LIBS_FAST_$(1))" \
	  $(PNR_TOOL_EXE) -exit $(BUILD)/$(1)/check_flow.tcl > $(BUILD)/faults/$(1)/check_flow.log 2>&1 || true
	grep -E "^FAIL flow_place_.*the row admits 0.0 ps" $(BUILD)/faults/$(1)/check_flow.log
	grep -q "^FLOW CHECK FAIL" $(BUILD)/faults/$(1)/check_flow.log
	@echo "planted placed-slack figure caught"
endef

# EQUIVALENCE
# The flow's last netlist against the RTL, with scan held off and the scan outputs taken off both; the placed
# netlist can be checked the same way with equiv-placed-LEVEL.
EQUIV_LIBS_join_partition = $(LIBS_SLOW_join_partition)
EQUIV_LIBS_join_engine = $(LIBS_SLOW_join_engine)
EQUIV_BOX_join_engine = join_partition

define equiv_rule
equiv-$(1): $(BUILD)/$(1)/final.def
	bash tools/equiv.sh $(1) $(1) $(BUILD)/$(1)/final.v $(BUILD)/$(1)/synth/files.f "$(EQUIV_LIBS_$(1))" $(EQUIV_BOX_$(1))

equiv-placed-$(1): $(BUILD)/$(1)/placed.def
	bash tools/equiv.sh $(1) $(1) $(BUILD)/$(1)/placed.v $(BUILD)/$(1)/synth/files.f "$(EQUIV_LIBS_$(1))" $(EQUIV_BOX_$(1))
endef
