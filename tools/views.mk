# HAND-OFF VIEWS
PYTHON_EXE ?= /opt/eda/bin/python
VIEWS_LEVELS := join_partition join_engine
VIEWS_MODES := func shift capture mbist
VIEWS_THREADS ?= 2
HANDOFF = $(BUILD)/$(1)/handoff

# SOURCES
# Release 1.0 with its ECOs: each level from its ECO's database.
VIEWS_SOURCE_join_partition = $(BUILD)/join_partition_eco
VIEWS_SOURCE_join_engine = $(BUILD)/join_engine_eco
VIEWS_DB_join_partition = $(BUILD)/join_partition_eco/eco.odb
VIEWS_DB_join_engine = $(BUILD)/join_engine_eco/eco.odb
VIEWS_GDS_join_partition = $(BUILD)/join_partition_eco/final.gds
VIEWS_GDS_join_engine = $(BUILD)/join_engine_eco/final.gds

# LIBERTY BY CORNER
# The top's timing views take the partition's own hand-off views.
VIEWS_LIBS_ss_join_partition = $(PARTITION_VIEW_LIBS_SS)
VIEWS_LIBS_ff_join_partition = $(PARTITION_VIEW_LIBS_FF)
VIEWS_LIBS_ss_join_engine = $(call view_libs,SS,LVT) $(call view_libs,SS,SLVT) $(PLATFORM_LIB)/fakeregfile_128x64.lib \
	$(call HANDOFF,join_partition)/join_partition_ss.lib
VIEWS_LIBS_ff_join_engine = $(call view_libs,FF,LVT) $(call view_libs,FF,SLVT) $(PLATFORM_LIB)/fakeregfile_128x64.lib \
	$(call HANDOFF,join_partition)/join_partition_ff.lib
VIEWS_INPUTS_join_engine = $(call HANDOFF,join_partition)/join_partition_ss.lib $(call HANDOFF,join_partition)/join_partition_ff.lib

# PIN SIDES
# Sides as the specification gives them; a signal pin that matches no pattern fails the check.
VIEWS_SIDES_join_partition = --side south '*' --top-layer M6
VIEWS_SIDES_join_engine = --side north 'clk rst_n in_r_* in_s_*' --side south 'out_*' --side west 'pass_w_*' \
	--side east 'pass_e_* hclk hresetn ahb_* tck trst_n jtag_* scan_*' --top-layer M7

# SCAN CHAINS
VIEWS_CHAIN_OPTIONS_join_partition = --top join_partition --chains 16
VIEWS_CHAIN_OPTIONS_join_engine = --top join_engine --chains 8 --partition-netlist $(BUILD)/join_partition_eco/final.v \
	--partition u_partition_0 8 16 --partition u_partition_1 24 16 --partition u_partition_2 40 16 --partition u_partition_3 56 16
VIEWS_CHAIN_INPUTS_join_engine = $(BUILD)/join_partition_eco/final.v

# $(1) level, $(2) corner, $(3) 1 to write the abstract in this session
views_session = grep -v set_driving_cell $(VIEWS_SOURCE_$(1))/final.sdc > $(call HANDOFF,$(1))/views_$(2).sdc; \
	VIEW_LIBS="$(VIEWS_LIBS_$(2)_$(1))" VIEW_DB=$(VIEWS_DB_$(1)) VIEW_SDC=$(call HANDOFF,$(1))/views_$(2).sdc \
	VIEW_SPEF=$(VIEWS_SOURCE_$(1))/final.spef VIEW_DIR=$(call HANDOFF,$(1)) VIEW_NAME=$(1) VIEW_CORNER=$(2) VIEW_ABSTRACT=$(3) \
	$(PNR_TOOL_EXE) -threads $(VIEWS_THREADS) -exit flow/common/write_views.tcl > $(call HANDOFF,$(1))/views_$(2).log 2>&1 \
	|| { tail -20 $(call HANDOFF,$(1))/views_$(2).log; exit 1; }; \
	test -s $(call HANDOFF,$(1))/$(1)_$(2).lib

# $(1) level
define views_rule
$(call HANDOFF,$(1))/$(1)_ss.lib $(call HANDOFF,$(1))/$(1).lef &: $(VIEWS_SOURCE_$(1))/final.def flow/common/write_views.tcl $(VIEWS_INPUTS_$(1))
	@mkdir -p $(call HANDOFF,$(1))
	$(call views_session,$(1),ss,1)
	test -s $(call HANDOFF,$(1))/$(1).lef

$(call HANDOFF,$(1))/$(1)_ff.lib: $(VIEWS_SOURCE_$(1))/final.def flow/common/write_views.tcl $(VIEWS_INPUTS_$(1))
	@mkdir -p $(call HANDOFF,$(1))
	$(call views_session,$(1),ff,0)

# The kit's extraction rules hold one corner, so both files carry the same extraction under each corner's name.
$(call HANDOFF,$(1))/$(1).gds $(call HANDOFF,$(1))/$(1).v $(call HANDOFF,$(1))/$(1)_ss.spef $(call HANDOFF,$(1))/$(1)_ff.spef &: \
  $(VIEWS_SOURCE_$(1))/final.def $(VIEWS_GDS_$(1))
	@mkdir -p $(call HANDOFF,$(1))
	cp $(VIEWS_GDS_$(1)) $(call HANDOFF,$(1))/$(1).gds
	cp $(VIEWS_SOURCE_$(1))/final.v $(call HANDOFF,$(1))/$(1).v
	cp $(VIEWS_SOURCE_$(1))/final.spef $(call HANDOFF,$(1))/$(1)_ss.spef
	cp $(VIEWS_SOURCE_$(1))/final.spef $(call HANDOFF,$(1))/$(1)_ff.spef

# The mode files source their neighbours and the sign-off command's helper, so the folder is copied whole.
$(call HANDOFF,$(1))/sdc/func.sdc: $(wildcard constraints/$(1)/*.sdc)
	@mkdir -p $$(@D)
	cp $$^ $$(@D)
	rm -f $$(@D)/flow.sdc
	test $$$$(ls $(addprefix $$(@D)/,$(addsuffix .sdc,$(VIEWS_MODES))) | wc -l) -eq $(words $(VIEWS_MODES))

$(call HANDOFF,$(1))/pins.txt: $(call HANDOFF,$(1))/$(1).lef scripts/check_views.py
	$(PYTHON_EXE) scripts/check_views.py lef $$< $(VIEWS_SIDES_$(1)) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	tail -1 $$@

# The order file is written only when every chain traces and balances.
$(call HANDOFF,$(1))/$(1).chains: $(VIEWS_SOURCE_$(1))/final.def $(VIEWS_CHAIN_INPUTS_$(1)) $(NETSIM_CHAIN_CELLS) scripts/chain_order.py scripts/chain_report.py
	@mkdir -p $(call HANDOFF,$(1))
	$(PYTHON) scripts/chain_order.py $(VIEWS_SOURCE_$(1))/final.v $(VIEWS_CHAIN_OPTIONS_$(1)) --cells $(NETSIM_CHAIN_CELLS) \
	  --output $$@ > $(call HANDOFF,$(1))/chains.log || { cat $(call HANDOFF,$(1))/chains.log; exit 1; }
	tail -1 $(call HANDOFF,$(1))/chains.log

.PHONY: views-$(1)
views-$(1): $(addprefix $(call HANDOFF,$(1))/,$(1)_ss.lib $(1)_ff.lib $(1).lef $(1).gds $(1).v $(1)_ss.spef $(1)_ff.spef \
  sdc/func.sdc pins.txt $(1).chains)
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_rule,$(level))))

# The partitions' cells must be in the top's GDS, not only their names.
# Each copy must stand where the top's DEF places it.
VIEWS_MERGE_PLACES := --def $(VIEWS_SOURCE_join_engine)/final.def --lef $(call HANDOFF,join_partition)/join_partition.lef
$(call HANDOFF,join_engine)/merge.txt: $(call HANDOFF,join_engine)/join_engine.gds $(call HANDOFF,join_partition)/join_partition.lef \
  scripts/check_views.py
	$(PYTHON_EXE) scripts/check_views.py gds $< --top join_engine --block join_partition 4 $(VIEWS_MERGE_PLACES) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

views-join_engine: $(call HANDOFF,join_engine)/merge.txt

.PHONY: views-fault

# PLANTED FAULTS
# One tuple pin of the top moved to the south edge must fail the side check, the partition's cell emptied in a
# copy of the top's GDS must fail the merge check, as must a mirrored copy moved by its width, and one scan
# flop's SI tied low must break its chain in the order file.
VIEWS_FAULT := $(BUILD)/faults/views
VIEWS_FAULT_PIN := in_r_tdata[0]
VIEWS_FAULT_FLOP := g_lane[5].u_lane.band_high_q[3]$$_DFF_P_
views-fault: $(call HANDOFF,join_engine)/join_engine.lef $(call HANDOFF,join_engine)/join_engine.gds \
  $(call HANDOFF,join_partition)/join_partition.lef $(BUILD)/join_partition_eco/final.def $(NETSIM_CHAIN_CELLS)
	@mkdir -p $(VIEWS_FAULT)
	$(PYTHON_EXE) scripts/check_views.py move-pin $< $(VIEWS_FAULT)/join_engine.lef '$(VIEWS_FAULT_PIN)' south
	! $(PYTHON_EXE) scripts/check_views.py lef $(VIEWS_FAULT)/join_engine.lef $(VIEWS_SIDES_join_engine) > $(VIEWS_FAULT)/pins.txt
	grep -F 'FAIL $(VIEWS_FAULT_PIN) is on the south edge, expected north' $(VIEWS_FAULT)/pins.txt
	$(PYTHON_EXE) scripts/check_views.py empty-cell $(call HANDOFF,join_engine)/join_engine.gds $(VIEWS_FAULT)/join_engine.gds join_partition
	! $(PYTHON_EXE) scripts/check_views.py gds $(VIEWS_FAULT)/join_engine.gds --top join_engine --block join_partition 4 \
	  > $(VIEWS_FAULT)/merge.txt
	grep 'FAIL join_partition is empty' $(VIEWS_FAULT)/merge.txt
	$(PYTHON_EXE) scripts/check_views.py shift-block $(call HANDOFF,join_engine)/join_engine.gds $(VIEWS_FAULT)/join_engine.gds \
	  --top join_engine join_partition -389.286
	! $(PYTHON_EXE) scripts/check_views.py gds $(VIEWS_FAULT)/join_engine.gds --top join_engine --block join_partition 4 \
	  $(VIEWS_MERGE_PLACES) > $(VIEWS_FAULT)/places.txt
	grep 'FAIL u_partition_[0-9] of the DEF has no copy of join_partition in its place' $(VIEWS_FAULT)/places.txt
	rm -f $(VIEWS_FAULT)/join_engine.gds
	$(PYTHON) tests/faults/tie_pin.py $(BUILD)/join_partition_eco/final.v $(VIEWS_FAULT)/join_partition.v '$(VIEWS_FAULT_FLOP)' SI 0
	! $(PYTHON) scripts/chain_order.py $(VIEWS_FAULT)/join_partition.v $(VIEWS_CHAIN_OPTIONS_join_partition) \
	  --cells $(NETSIM_CHAIN_CELLS) --output $(VIEWS_FAULT)/join_partition.chains > $(VIEWS_FAULT)/chains.log
	grep 'CHAIN ORDER ERROR chain [0-9]*: broken' $(VIEWS_FAULT)/chains.log
	test ! -e $(VIEWS_FAULT)/join_partition.chains
	@echo "views-fault: moved pin, empty partition, misplaced partition and broken chain caught"
