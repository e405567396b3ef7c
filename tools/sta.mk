# STATIC TIMING
# The fault runs call make again with this file named, so that they work before the Makefile includes it.
# The guard keeps the file from being read twice.
ifndef STA_INCLUDED
STA_INCLUDED := 1
STA_MAKE = $(MAKE) --no-print-directory -f Makefile -f tools/sta.mk

# The rules below must not become the default goal of the file that includes this one
STA_SAVED_GOAL := $(.DEFAULT_GOAL)

# STAGE AND SESSIONS
# Each laypnr session loads one mode and one corner. Before 6_final, each level's netlist and parasitics
# are written from the stage's database, with wires estimated from the placement.
STA_STAGE ?= 6_final
STA_OUT ?= $(BUILD)/sta/$(STA_STAGE)
STA_ESTIMATES ?= $(BUILD)/sta/$(STA_STAGE)/estimates
STA_THREADS ?= 2
STA_MODES ?= func shift capture mbist
STA_CORNERS ?= slow fast
STA_TOP := join_engine
STA_PARTITION := join_partition
STA_LEVELS := $(STA_PARTITION) $(STA_TOP)

# Clocks are ideal until the tree is built
STA_PROPAGATED ?= $(if $(filter 1_% 2_% 3_%,$(STA_STAGE)),0,1)

STA_PLATFORM := $(FLOW_HOME)/platforms/asap7
STA_LEFS ?= $(STA_PLATFORM)/lef/asap7_tech_1x_201209.lef $(STA_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(STA_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(STA_PLATFORM)/lef/fakeram_256x128.lef \
	$(STA_PLATFORM)/lef/fakeregfile_64x64.lef $(STA_PLATFORM)/lef/fakeregfile_128x64.lef

# LIBERTY BY CORNER
# Flat timing reads the partition's netlist, so its timing views stay out.
STA_LIBS_slow_join_partition = $(LIBS_SLOW_join_partition)
STA_LIBS_fast_join_partition = $(LIBS_FAST_join_partition)
STA_LIBS_slow_join_engine = $(LIBS_SLOW_join_engine)
STA_LIBS_fast_join_engine = $(LIBS_FAST_join_engine)
STA_FLAT_LIBS_slow = $(LIBS_SLOW_join_partition) $(filter-out $(LIBS_SLOW_join_partition) %/join_partition_slow.lib,$(LIBS_SLOW_join_engine))
STA_FLAT_LIBS_fast = $(LIBS_FAST_join_partition) $(filter-out $(LIBS_FAST_join_partition) %/join_partition_fast.lib,$(LIBS_FAST_join_engine))

# EXTRA CONSTRAINTS
# Read after each mode's own; the fault runs use them.
FLAT_EXTRA_SDC ?=
CLOCK_EXTRA_SDC ?=

# LEVEL INPUTS
# $(1) level
define sta_inputs
STA_DB_$(1) ?= $(call ORFS_RESULTS,$(1))/$(STA_STAGE).odb
ifeq ($(STA_STAGE),6_final)
STA_NETLIST_$(1) ?= $(call ORFS_RESULTS,$(1))/6_final.v
STA_SPEF_$(1) ?= $(call ORFS_RESULTS,$(1))/6_final.spef
else
STA_NETLIST_$(1) ?= $(STA_ESTIMATES)/$(1).v
STA_SPEF_$(1) ?= $(STA_ESTIMATES)/$(1).spef

$(STA_ESTIMATES)/$(1).v $(STA_ESTIMATES)/$(1).spef &: $$(STA_DB_$(1)) flow/common/rc.tcl
	@mkdir -p $$(@D)
	printf '%s\n' $(foreach lib,$(STA_LIBS_slow_$(1)),'read_liberty $(lib)') 'read_db $$(STA_DB_$(1))' 'source flow/common/rc.tcl' \
	  'estimate_parasitics -placement -spef_file $(STA_ESTIMATES)/$(1).spef' 'write_verilog $(STA_ESTIMATES)/$(1).v' > $(STA_ESTIMATES)/$(1).tcl
	PLATFORM_DIR=$(STA_PLATFORM) $(PNR_TOOL_EXE) -threads $(STA_THREADS) -exit $(STA_ESTIMATES)/$(1).tcl > $(STA_ESTIMATES)/$(1).log 2>&1 \
	  || { tail -20 $(STA_ESTIMATES)/$(1).log; exit 1; }
endif
endef
$(foreach level,$(STA_LEVELS),$(eval $(call sta_inputs,$(level))))

# FLAT TIMING
# A session writes its report only when it has run to the end, misses included; the summary fails on any miss.
# $(1) mode, $(2) corner
define flat_session
$(STA_OUT)/flat/$(1)_$(2).txt: scripts/flat_timing.tcl $(wildcard constraints/$(STA_TOP)/*.sdc) $(FLAT_EXTRA_SDC) \
  $(STA_NETLIST_$(STA_TOP)) $(STA_SPEF_$(STA_TOP)) $(STA_NETLIST_$(STA_PARTITION)) $(STA_SPEF_$(STA_PARTITION))
	@mkdir -p $$(@D)
	rm -f $$@
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(STA_TOP) FLAT_PARTITION_MODULE=$(STA_PARTITION) \
	  FLAT_LEFS="$(STA_LEFS)" FLAT_LIBS="$(STA_FLAT_LIBS_$(2))" FLAT_SDC="constraints/$(STA_TOP)/$(1).sdc $(FLAT_EXTRA_SDC)" \
	  FLAT_TOP_NETLIST=$(STA_NETLIST_$(STA_TOP)) FLAT_TOP_SPEF=$(STA_SPEF_$(STA_TOP)) \
	  FLAT_PARTITION_NETLIST=$(STA_NETLIST_$(STA_PARTITION)) FLAT_PARTITION_SPEF=$(STA_SPEF_$(STA_PARTITION)) \
	  FLAT_PROPAGATED=$(STA_PROPAGATED) FLAT_REPORT=$$@ FLAT_PATHS=$(STA_OUT)/flat/$(1)_$(2)_paths.txt \
	  $(PNR_TOOL_EXE) -threads $(STA_THREADS) -exit scripts/flat_timing.tcl > $(STA_OUT)/flat/$(1)_$(2).log 2>&1 || true
	test -s $$@ || { tail -20 $(STA_OUT)/flat/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_SESSIONS = $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(STA_OUT)/flat/$(mode)_$(corner)))

.PHONY: flat-timing flat-timing-fault
flat-timing: $(addsuffix .txt,$(FLAT_SESSIONS))
	cat $^ > $(STA_OUT)/flat_timing.txt
	cat $(STA_OUT)/flat_timing.txt
	! grep -q "^FAIL" $(STA_OUT)/flat_timing.txt
	test $$(grep -lx "FLAT TIMING PASS" $(addsuffix .log,$(FLAT_SESSIONS)) | wc -l) -eq $(words $(FLAT_SESSIONS))

# A missing partition SPEF, one cut short after its first thousand nets, and a nanosecond of hold uncertainty
# must each fail.
STA_FAULT := $(BUILD)/sta/fault
flat-timing-fault: $(STA_SPEF_$(STA_PARTITION))
	@mkdir -p $(STA_FAULT)
	! $(STA_MAKE) flat-timing STA_OUT=$(STA_FAULT)/flat_missing STA_MODES=func STA_CORNERS=slow \
	  STA_SPEF_$(STA_PARTITION)=$(STA_FAULT)/absent.spef > $(STA_FAULT)/flat_missing.log 2>&1
	grep -q "absent.spef" $(STA_FAULT)/flat_missing.log
	awk '/^\*D_NET/ {nets++} nets <= 1000' $(STA_SPEF_$(STA_PARTITION)) > $(STA_FAULT)/short.spef
	! $(STA_MAKE) flat-timing STA_OUT=$(STA_FAULT)/flat_short STA_MODES=func STA_CORNERS=slow \
	  STA_SPEF_$(STA_PARTITION)=$(STA_FAULT)/short.spef > $(STA_FAULT)/flat_short.log 2>&1
	grep "drivers with loads have no parasitics" $(STA_FAULT)/flat_short/flat/func_slow.txt
	! $(STA_MAKE) flat-timing STA_OUT=$(STA_FAULT)/flat_tight STA_MODES=func STA_CORNERS=slow \
	  FLAT_EXTRA_SDC=tests/cases/flat_hold_tight.sdc > $(STA_FAULT)/flat_tight.log 2>&1
	grep "^FAIL func slow: hold overall" $(STA_FAULT)/flat_tight/flat/func_slow.txt
	@echo "flat-timing-fault: all three faults failed"

# CLOCK REPORTS
# $(1) level, $(2) mode, $(3) corner
define clock_session
$(STA_OUT)/clock/$(1)/$(2)_$(3).txt: scripts/clock_report.tcl $(wildcard constraints/$(1)/*.sdc) $(CLOCK_EXTRA_SDC) \
  $(STA_DB_$(1)) $(STA_SPEF_$(1))
	@mkdir -p $$(@D)
	rm -f $$@
	CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_PARTITION_MODULE=$(STA_PARTITION) CLOCK_DB=$(STA_DB_$(1)) \
	  CLOCK_LIBS="$(STA_LIBS_$(3)_$(1))" CLOCK_SDC="constraints/$(1)/$(2).sdc $(CLOCK_EXTRA_SDC)" CLOCK_SPEF=$(STA_SPEF_$(1)) \
	  CLOCK_REPORT=$$@ $(PNR_TOOL_EXE) -threads $(STA_THREADS) -exit scripts/clock_report.tcl > $(STA_OUT)/clock/$(1)/$(2)_$(3).log 2>&1 || true
	test -s $$@ || { tail -20 $(STA_OUT)/clock/$(1)/$(2)_$(3).log; exit 1; }
endef

# $(1) level
define clock_level
$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(eval $(call clock_session,$(1),$(mode),$(corner)))))

CLOCK_SESSIONS_$(1) = $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(STA_OUT)/clock/$(1)/$(mode)_$(corner)))

.PHONY: clock-report-$(1) clock-report-fault-$(1)
clock-report-$(1): $$(addsuffix .txt,$$(CLOCK_SESSIONS_$(1)))
	cat $$^ > $(STA_OUT)/clock_report_$(1).txt
	cat $(STA_OUT)/clock_report_$(1).txt
	! grep -q "^FAIL" $(STA_OUT)/clock_report_$(1).txt
	test $$$$(grep -lx "CLOCK REPORT PASS" $$(addsuffix .log,$$(CLOCK_SESSIONS_$(1))) | wc -l) -eq $$(words $$(CLOCK_SESSIONS_$(1)))

# A missing database, a SPEF cut short after its first thousand nets and a clock-path slew limit of 5 ps
# must each fail.
clock-report-fault-$(1): $(STA_SPEF_$(1))
	@mkdir -p $(STA_FAULT)
	! $(STA_MAKE) clock-report-$(1) STA_OUT=$(STA_FAULT)/clock_missing STA_MODES=func STA_CORNERS=slow \
	  STA_DB_$(1)=$(STA_FAULT)/absent.odb > $(STA_FAULT)/clock_missing_$(1).log 2>&1
	grep -q "absent.odb" $(STA_FAULT)/clock_missing_$(1).log
	awk '/^\*D_NET/ {nets++} nets <= 1000' $(STA_SPEF_$(1)) > $(STA_FAULT)/short_$(1).spef
	! $(STA_MAKE) clock-report-$(1) STA_OUT=$(STA_FAULT)/clock_short STA_MODES=func STA_CORNERS=slow \
	  STA_SPEF_$(1)=$(STA_FAULT)/short_$(1).spef > $(STA_FAULT)/clock_short_$(1).log 2>&1
	grep "tree nets have no parasitics" $(STA_FAULT)/clock_short/clock/$(1)/func_slow.txt
	! $(STA_MAKE) clock-report-$(1) STA_OUT=$(STA_FAULT)/clock_tight STA_MODES=func STA_CORNERS=slow \
	  CLOCK_EXTRA_SDC=tests/cases/clock_slew_tight.sdc > $(STA_FAULT)/clock_tight_$(1).log 2>&1
	grep "clock-path slew limit" $(STA_FAULT)/clock_tight/clock/$(1)/func_slow.txt
	@echo "clock-report-fault-$(1): all three faults failed"
endef
$(foreach level,$(STA_LEVELS),$(eval $(call clock_level,$(level))))

# FLOORPLAN CHECKS ON A LATER DATABASE
# The utilization target holds at the floorplan, so that item stays on the floorplan database; SLVT share,
# pins, macros, keep-outs, layers and chains are checked on the database named here.
# $(1) level
define routed_check
CHECK_DB_$(1) ?= $(call ORFS_RESULTS,$(1))/6_final.odb
CHECK_FLOORPLAN_DB_$(1) ?= $(call ORFS_RESULTS,$(1))/2_floorplan.odb

.PHONY: check-floorplan-routed-$(1)
check-floorplan-routed-$(1): $$(CHECK_DB_$(1)) $$(CHECK_FLOORPLAN_DB_$(1))
	@mkdir -p $(BUILD)/sta/checks
	printf 'read_db %s\nsource scripts/check_floorplan.tcl\n' $$(CHECK_FLOORPLAN_DB_$(1)) > $(BUILD)/sta/checks/$(1)_floorplan.tcl
	printf 'read_db %s\nsource scripts/check_floorplan.tcl\n' $$(CHECK_DB_$(1)) > $(BUILD)/sta/checks/$(1)_routed.tcl
	CHECK_LEVEL=$(1) CHECK_ITEMS=utilization CHECK_UTILIZATION=$(CHECK_UTILIZATION_$(1)) CHECK_TOP_LAYER=$(CHECK_TOP_LAYER_$(1)) \
	  MAX_ROUTING_LAYER=$(CHECK_TOP_LAYER_$(1)) SCAN_CHAINS=$(CHECK_CHAINS_$(1)) \
	  $(PNR_TOOL_EXE) -threads $(STA_THREADS) -exit $(BUILD)/sta/checks/$(1)_floorplan.tcl 2>&1 \
	  | grep -E "^(PASS|FAIL|FLOORPLAN)" | tee $(BUILD)/sta/checks/$(1).txt
	CHECK_LEVEL=$(1) CHECK_ITEMS="slvt pins macros keep_outs layers chains" CHECK_UTILIZATION=$(CHECK_UTILIZATION_$(1)) \
	  CHECK_TOP_LAYER=$(CHECK_TOP_LAYER_$(1)) MAX_ROUTING_LAYER=$$$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk) \
	  SCAN_CHAINS=$(CHECK_CHAINS_$(1)) \
	  $(PNR_TOOL_EXE) -threads $(STA_THREADS) -exit $(BUILD)/sta/checks/$(1)_routed.tcl 2>&1 \
	  | grep -E "^(PASS|FAIL|FLOORPLAN)" | tee -a $(BUILD)/sta/checks/$(1).txt
	! grep -q "FLOORPLAN CHECK FAIL" $(BUILD)/sta/checks/$(1).txt
	test $$$$(grep -c "FLOORPLAN CHECK PASS" $(BUILD)/sta/checks/$(1).txt) -eq 2
endef
$(foreach level,$(STA_LEVELS),$(eval $(call routed_check,$(level))))

.DEFAULT_GOAL := $(STA_SAVED_GOAL)
endif
