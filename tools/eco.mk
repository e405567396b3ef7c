# ECO STAGES
# The routed databases come from the flow. Each level's ECO (eco/LEVEL/eco.tcl) runs on
# its database in one session of the router, and its GDS is streamed from its DEF, the top's with the
# partition's ECO merged in. The SRAM models have no layout and stay empty cells, as in the flow's GDS.
ECO_CORES ?= 8
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LAYER_MAP := $(ASAP7_PLATFORM)/KLayout/asap7.lyt
ECO_CELL_GDS := $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
ECO_CELL_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_FILL_CELLS := $(foreach flavour,L SL,$(addsuffix $(flavour),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
	DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# PARTITION
# The routed partition loses the SRAM grid's vias that stand too close to a signal wire's end. Only
# supply vias change, so its views are written anew from the ECO's database as the flow's are.
PARTITION_ECO := $(BUILD)/join_partition_eco
$(PARTITION_ECO)/final.def: $(BUILD)/join_partition/final.def eco/join_partition/eco.tcl flow/common/corners.tcl
	@mkdir -p $(@D)
	env PROJECT_DIR=$(PROJECT_DIR) LIBS_SLOW="$(LIBS_SLOW_join_partition)" LIBS_FAST="$(LIBS_FAST_join_partition)" \
	  ECO_START_DB=$(call ORFS_RESULTS,join_partition)/6_final.odb ECO_START_SDC=$(call ORFS_RESULTS,join_partition)/6_final.sdc \
	  ECO_DIR=$(@D) RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules \
	  $(PNR_TOOL_EXE) -threads $(ECO_CORES) -exit eco/join_partition/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	test -s $(@D)/final.v

$(PARTITION_ECO)/final.gds: $(PARTITION_ECO)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --lef $(ECO_CELL_LEFS) $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef \
	  $(ASAP7_PLATFORM)/lef/fakeregfile_64x64.lef --gds $(ECO_CELL_GDS) --empty 'fake*' --layer-map $(ECO_LAYER_MAP) \
	  --top join_partition --out $@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }

$(PARTITION_ECO)/views/join_partition.lef: $(PARTITION_ECO)/final.gds flow/common/write_views.tcl
	@mkdir -p $(@D)
	grep -v set_driving_cell $(PARTITION_ECO)/final.sdc > $(@D)/views.sdc
	for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(PARTITION_VIEW_LIBS_SS)";; fast) libs="$(PARTITION_VIEW_LIBS_FF)";; *) libs="$(PARTITION_VIEW_LIBS_TT)";; esac; \
	  VIEW_LIBS="$$libs" VIEW_DB=$(PARTITION_ECO)/eco.odb VIEW_SDC=$(@D)/views.sdc VIEW_SPEF=$(PARTITION_ECO)/final.spef \
	  VIEW_DIR=$(@D) VIEW_NAME=join_partition VIEW_CORNER=$$corner $(PNR_TOOL_EXE) -exit flow/common/write_views.tcl \
	  > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done
	cp $(PARTITION_ECO)/final.gds $(@D)/join_partition.gds

.PHONY: eco-join_partition
eco-join_partition: $(PARTITION_ECO)/views/join_partition.lef

# TOP
# The flow's final DEF is the start that the ECO's sign-off holds the ECO to, so it is made first.
$(BUILD)/join_engine_eco/final.def: $(BUILD)/join_engine/final.def $(BUILD)/join_partition/views/join_partition.lef \
  eco/join_engine/eco.tcl flow/common/corners.tcl
	@mkdir -p $(@D)
	env PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(ASAP7_PLATFORM) LIBS_SLOW="$(LIBS_SLOW_join_engine)" LIBS_FAST="$(LIBS_FAST_join_engine)" \
	  ECO_START_DB=$(call ORFS_RESULTS,join_engine)/6_final.odb ECO_START_SDC=$(call ORFS_RESULTS,join_engine)/6_final.sdc \
	  ECO_START_SPEF=$(call ORFS_RESULTS,join_engine)/6_final.spef ECO_DIR=$(@D) FILL_CELLS="$(ECO_FILL_CELLS)" \
	  RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules \
	  $(PNR_TOOL_EXE) -threads $(ECO_CORES) -exit eco/join_engine/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	test -s $(@D)/final.v

$(BUILD)/join_engine_eco/final.gds: $(BUILD)/join_engine_eco/final.def $(PARTITION_ECO)/views/join_partition.lef scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --lef $(ECO_CELL_LEFS) $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef \
	  $(PARTITION_ECO)/views/join_partition.lef --gds $(ECO_CELL_GDS) $(PARTITION_ECO)/views/join_partition.gds \
	  --empty 'fake*' --layer-map $(ECO_LAYER_MAP) --top join_engine --out $@ > $(@D)/stream.log 2>&1 \
	  || { tail -20 $(@D)/stream.log; exit 1; }

.PHONY: eco
eco: $(BUILD)/join_engine_eco/final.gds $(PARTITION_ECO)/views/join_partition.lef

# The ECO's netlist is proved against the RTL as it stands, with the changes after the freeze. The partition's
# ECO changes no cell or signal wire, which sign-off's frozen check holds it to.
.PHONY: equiv-join_engine_eco
equiv-join_engine_eco: $(BUILD)/join_engine_eco/final.def $(BUILD)/join_engine_rtl/synth/synth.v
	bash tools/equiv.sh join_engine_eco join_engine $(BUILD)/join_engine_eco/final.v $(BUILD)/join_engine_rtl/synth/files.f \
	  "$(EQUIV_LIBS_join_engine)" $(EQUIV_BOX_join_engine)
