# NETLIST SIMULATION
PYTHON ?= python3
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

# Placed netlists until the routed ones exist (orfs/results/asap7/LEVEL/base/6_final.v under each level)
NETLIST_join_partition ?= $(BUILD)/join_partition/placed.v
NETLIST_join_engine ?= $(BUILD)/join_engine/placed.v

# The top's runs take the four partitions as this netlist, or as their RTL (NETSIM_PARTITION=rtl), which
# leaves the partitions' chains out of the top's scan run.
NETSIM_PARTITION ?= netlist
NETSIM_SEED ?= 1
NETSIM_SIM := poppy
NETSIM_OPTIONS = --timescale 1ns/1ps --seed $(NETSIM_SEED) --threads 4 --build-threads 4
NETSIM_DIR = $(BUILD)/netsim

# CELL MODELS
# Written by gatesyn from the kit's Liberty where it lies. It leaves out the clock gates, which all get the
# behaviour of the ICGx2 stand-in in tb/models under their own names. The stand-ins replace generated
# models of the same name.
NETSIM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
NETSIM_SEQ_LIBS = $(foreach flavour,LVT RVT SLVT,$(NETSIM_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
NETSIM_LIBS = $(NETSIM_SEQ_LIBS) $(foreach flavour,LVT RVT SLVT,\
	$(NETSIM_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(NETSIM_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(NETSIM_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(NETSIM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)
NETSIM_STAND_INS = $(wildcard tb/models/*.sv)
NETSIM_STAND_IN_NAMES = $(basename $(notdir $(NETSIM_STAND_INS)))
NETSIM_CELLS = $(NETSIM_DIR)/cells.sv
NETSIM_MACROS = $(wildcard macros/*.sv)

$(NETSIM_CELLS): tools/netlist_sim.mk $(NETSIM_STAND_INS)
	@mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(NETSIM_LIBS)) -o $@.all > $(NETSIM_DIR)/cells.log 2>&1 \
	  || { cat $(NETSIM_DIR)/cells.log; exit 1; }
	awk -v skip="$(NETSIM_STAND_IN_NAMES)" \
	  'BEGIN { count = split(skip, names, " "); for (i = 1; i <= count; i++) drop_name[names[i]] = 1 } \
	   /^module / { name = $$2; sub(/\(.*/, "", name); dropping = (name in drop_name) } \
	   !dropping { print } /^endmodule/ { dropping = 0 }' $@.all > $@
	for gate in $$(sed -n 's/^ *cell *( *"*\(ICG[A-Za-z0-9_]*\)"* *).*/\1/p' $(NETSIM_SEQ_LIBS) | sort -u); do \
	  case " $(NETSIM_STAND_IN_NAMES) " in *" $$gate "*) ;; *) sed "s/ICGx2_ASAP7_75t_L/$$gate/" tb/models/ICGx2_ASAP7_75t_L.sv;; esac; \
	done >> $@
	rm -f $@.all
	@echo "$$(grep -c '^module' $@) cell models"

# CHAIN TABLES
# The report traces each chain in the netlist and writes its length and output parity for the bench. A
# failing report leaves no table behind.
NETSIM_CHAIN_CELLS = $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_STAND_INS)
NETSIM_CHAIN_OPTIONS_join_partition = --top join_partition --chains 16
NETSIM_CHAIN_OPTIONS_join_engine = --top join_engine --chains 8 --partition u_partition_0 8 16 \
	--partition u_partition_1 24 16 --partition u_partition_2 40 16 --partition u_partition_3 56 16
NETSIM_CHAIN_INPUTS_join_engine = $(NETLIST_join_partition)

define netsim_chain_rule
$(NETSIM_DIR)/$(1)/chains.hex: $(NETLIST_$(1)) $(NETSIM_CHAIN_INPUTS_$(1)) $(NETSIM_CELLS) scripts/chain_report.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/chain_report.py $(NETLIST_$(1)) $(NETSIM_CHAIN_OPTIONS_$(1)) \
	  --cells $(NETSIM_CHAIN_CELLS) $(NETSIM_CHAIN_INPUTS_$(1)) --hex $$@ > $(NETSIM_DIR)/$(1)/chains.txt \
	  || { cat $(NETSIM_DIR)/$(1)/chains.txt; rm -f $$@; exit 1; }
	cat $(NETSIM_DIR)/$(1)/chains.txt
endef

$(eval $(call netsim_chain_rule,join_partition))
$(eval $(call netsim_chain_rule,join_engine))

# TOP NETLIST
# The netlist is renamed so that the shell in tb/ can stand in its place under the top's name.
NETSIM_TOP_NETLIST = $(NETSIM_DIR)/join_engine/netlist.v

$(NETSIM_TOP_NETLIST): $(NETLIST_join_engine)
	@mkdir -p $(@D)
	sed 's/^module join_engine /module join_engine_netlist /' $< > $@
	grep -q '^module join_engine_netlist ' $@

# The partition RTL's assertions check functional traffic, which its ports do not carry while the top shifts.
ifeq ($(NETSIM_PARTITION),rtl)
NETSIM_PARTITION_FILES = $(shell $(PYTHON) scripts/file_list.py designs/join_partition.json)
NETSIM_PARTITION_SCAN = --no-assert
else
NETSIM_PARTITION_FILES = $(NETLIST_join_partition)
NETSIM_PARTITION_SCAN = +partition_chains=$(NETSIM_DIR)/join_partition/chains.hex
endif
NETSIM_ENGINE_FILES = $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_STAND_INS) $(NETSIM_PARTITION_FILES) \
	$(NETSIM_TOP_NETLIST) tb/netlist_engine_shell.sv

# One simulation, which must end with the bench's own verdict line: $(1) directory, $(2) bench, $(3) files,
# $(4) plusargs, $(5) prefix of the bench's report lines.
netsim_run = mkdir -p $(1); printf '%s\n' $(3) $(2) > $(1)/files.f; \
	$(NETSIM_SIM) sim -f $(1)/files.f --top $(notdir $(basename $(2))) $(NETSIM_OPTIONS) $(4) > $(1)/sim.log 2>&1; \
	status=$$?; grep '^$(5)' $(1)/sim.log || tail -20 $(1)/sim.log; exit $$status

.PHONY: scan-chains scan-flush scan-flush-join_partition scan-flush-join_engine netlist-xcheck netlist-bist \
	netlist-sim scan-flush-fault scan-flush-fault-join_partition scan-flush-fault-join_engine netlist-xcheck-fault \
	netlist-bist-fault netlist-sim-faults

scan-chains: $(NETSIM_DIR)/join_partition/chains.hex $(NETSIM_DIR)/join_engine/chains.hex

# SCAN SHIFT
scan-flush-join_partition: $(NETSIM_DIR)/join_partition/chains.hex
	$(call netsim_run,$(NETSIM_DIR)/join_partition/flush,tb/scan_flush_partition_tb.sv,\
	  $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_STAND_INS) $(NETLIST_join_partition),+chains=$<,SCAN)
	grep -qx 'SCAN FLUSH PASS' $(NETSIM_DIR)/join_partition/flush/sim.log

scan-flush-join_engine: $(NETSIM_DIR)/join_engine/chains.hex $(NETSIM_DIR)/join_partition/chains.hex $(NETSIM_TOP_NETLIST)
	$(call netsim_run,$(NETSIM_DIR)/join_engine/flush,tb/scan_flush_engine_tb.sv,\
	  $(NETSIM_ENGINE_FILES),+chains=$< $(NETSIM_PARTITION_SCAN),SCAN)
	grep -qx 'SCAN FLUSH PASS' $(NETSIM_DIR)/join_engine/flush/sim.log

scan-flush: scan-flush-join_partition scan-flush-join_engine

# FOUR-STATE RESET
# The reset bench and its rule in tools/xcheck.mk, with the top's netlist in place of the RTL.
netlist-xcheck: $(NETSIM_CELLS) $(NETSIM_TOP_NETLIST)
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(NETSIM_DIR)/xcheck \
	  XCHECK_DESIGN_FILES="$(NETSIM_CELLS) $(NETSIM_PARTITION_FILES) $(NETSIM_TOP_NETLIST) tb/netlist_engine_shell.sv"

# RUNBIST
netlist-bist: $(NETSIM_CELLS) $(NETSIM_TOP_NETLIST)
	$(call netsim_run,$(NETSIM_DIR)/bist,tb/netlist_bist_tb.sv,$(NETSIM_ENGINE_FILES),,BIST)
	grep -qx 'BIST PASS' $(NETSIM_DIR)/bist/sim.log

netlist-sim: scan-flush netlist-xcheck netlist-bist

# PLANTED FAULTS
# Each copy must fail for the planted reason: a check that fails to build or elaborate does not count.
SCAN_FAULT_join_partition := g_lane[5].u_lane.band_high_q[3]$$_DFF_P_
SCAN_FAULT_join_engine := u_ahb_regs.band_q[12]$$_SDFFE_PP0P_
SYNCHRONIZER_FAULT_FLOP := u_rst_ctrl.u_rst_sync.meta$$_DFF_P_
XCHECK_FAULT_FLOP := u_jtag_tap.test_mode_q$$_DFFE_NN0P_
BIST_FAULT_MACRO := u_partition_2.g_lane[3].u_lane.u_ram_s
BIST_FAULT_NUMBER := 47

# A scan flop's SI tied low breaks its chain: the report must find the break, and the bench, given the good
# chain table, must see the pattern lost. At the top, a chain moved to end on the reset synchronizer's first
# stage must fail the report too.
scan-flush-fault-join_partition: $(NETSIM_DIR)/join_partition/chains.hex
	@mkdir -p $(NETSIM_DIR)/join_partition/fault
	$(PYTHON) tests/faults/tie_pin.py $(NETLIST_join_partition) $(NETSIM_DIR)/join_partition/fault/netlist.v \
	  '$(SCAN_FAULT_join_partition)' SI 0
	! $(PYTHON) scripts/chain_report.py $(NETSIM_DIR)/join_partition/fault/netlist.v $(NETSIM_CHAIN_OPTIONS_join_partition) \
	  --cells $(NETSIM_CHAIN_CELLS) > $(NETSIM_DIR)/join_partition/fault/chains.txt
	grep 'CHAINS ERROR' $(NETSIM_DIR)/join_partition/fault/chains.txt
	grep -q 'CHAINS ERROR chain [0-9]*: broken' $(NETSIM_DIR)/join_partition/fault/chains.txt
	! ( $(call netsim_run,$(NETSIM_DIR)/join_partition/fault,tb/scan_flush_partition_tb.sv,\
	  $(NETSIM_CELLS) $(NETSIM_MACROS) $(NETSIM_STAND_INS) $(NETSIM_DIR)/join_partition/fault/netlist.v,+chains=$<,SCAN) )
	grep -qx 'SCAN FLUSH FAIL' $(NETSIM_DIR)/join_partition/fault/sim.log
	@echo "planted fault caught"

scan-flush-fault-join_engine: $(NETSIM_DIR)/join_engine/chains.hex $(NETSIM_DIR)/join_partition/chains.hex
	@mkdir -p $(NETSIM_DIR)/join_engine/fault
	$(PYTHON) tests/faults/tie_pin.py $(NETLIST_join_engine) $(NETSIM_DIR)/join_engine/fault/placed.v \
	  '$(SCAN_FAULT_join_engine)' SI 0
	! $(PYTHON) scripts/chain_report.py $(NETSIM_DIR)/join_engine/fault/placed.v $(NETSIM_CHAIN_OPTIONS_join_engine) \
	  --cells $(NETSIM_CHAIN_CELLS) $(NETSIM_CHAIN_INPUTS_join_engine) > $(NETSIM_DIR)/join_engine/fault/chains.txt
	grep 'CHAINS ERROR' $(NETSIM_DIR)/join_engine/fault/chains.txt
	grep -q 'CHAINS ERROR chain [0-9]*: broken' $(NETSIM_DIR)/join_engine/fault/chains.txt
	sed 's/^module join_engine /module join_engine_netlist /' $(NETSIM_DIR)/join_engine/fault/placed.v \
	  > $(NETSIM_DIR)/join_engine/fault/netlist.v
	! ( $(call netsim_run,$(NETSIM_DIR)/join_engine/fault,tb/scan_flush_engine_tb.sv,\
	  $(subst $(NETSIM_TOP_NETLIST),$(NETSIM_DIR)/join_engine/fault/netlist.v,$(NETSIM_ENGINE_FILES)),\
	  +chains=$< $(NETSIM_PARTITION_SCAN),SCAN) )
	grep -qx 'SCAN FLUSH FAIL' $(NETSIM_DIR)/join_engine/fault/sim.log
	$(PYTHON) tests/faults/end_on_synchronizer.py $(NETLIST_join_engine) $(NETSIM_DIR)/join_engine/fault/synchronizer.v \
	  --top join_engine --chain 0 --flop '$(SYNCHRONIZER_FAULT_FLOP)' --cells $(NETSIM_CHAIN_CELLS) $(NETSIM_CHAIN_INPUTS_join_engine)
	! $(PYTHON) scripts/chain_report.py $(NETSIM_DIR)/join_engine/fault/synchronizer.v $(NETSIM_CHAIN_OPTIONS_join_engine) \
	  --cells $(NETSIM_CHAIN_CELLS) $(NETSIM_CHAIN_INPUTS_join_engine) > $(NETSIM_DIR)/join_engine/fault/synchronizer.txt
	grep 'CHAINS ERROR' $(NETSIM_DIR)/join_engine/fault/synchronizer.txt
	grep -q 'CHAINS ERROR chain 0: ends on the synchronizer first stage' $(NETSIM_DIR)/join_engine/fault/synchronizer.txt
	@echo "planted faults caught"

scan-flush-fault: scan-flush-fault-join_partition scan-flush-fault-join_engine

# The TAP flop that holds test_mode loses its asynchronous clear, so test_mode stays unknown with tck
# stopped. The case with tck stopped passes on the good netlist, so it alone must turn.
netlist-xcheck-fault: $(NETSIM_CELLS)
	@mkdir -p $(NETSIM_DIR)/xcheck-fault
	$(PYTHON) tests/faults/tie_pin.py $(NETLIST_join_engine) $(NETSIM_DIR)/xcheck-fault/placed.v '$(XCHECK_FAULT_FLOP)' RESETN 1
	sed 's/^module join_engine /module join_engine_netlist /' $(NETSIM_DIR)/xcheck-fault/placed.v > $(NETSIM_DIR)/xcheck-fault/netlist.v
	! $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(NETSIM_DIR)/xcheck-fault \
	  XCHECK_DESIGN_FILES="$(NETSIM_CELLS) $(NETSIM_PARTITION_FILES) $(NETSIM_DIR)/xcheck-fault/netlist.v tb/netlist_engine_shell.sv"
	grep -qx 'XCHECK FAIL' $(NETSIM_DIR)/xcheck-fault/design/sim.log
	grep -q '^XCHECK case 7, trst_n with tck stopped: FAIL, .*test_mode=x' $(NETSIM_DIR)/xcheck-fault/design/sim.log
	@echo "planted fault caught"

# One macro's read data sticks at 1 in bit 0 (the models' own fault switch), and the result must name it.
netlist-bist-fault: $(NETSIM_CELLS) $(NETSIM_TOP_NETLIST)
	! ( $(call netsim_run,$(NETSIM_DIR)/bist-fault,tb/netlist_bist_tb.sv,$(NETSIM_ENGINE_FILES),\
	  '+sram_fault=$(BIST_FAULT_MACRO)',BIST) )
	grep -qx 'BIST FAIL' $(NETSIM_DIR)/bist-fault/sim.log
	grep -q 'fail 1, first failing macro $(BIST_FAULT_NUMBER)$$' $(NETSIM_DIR)/bist-fault/sim.log
	@echo "planted fault caught"

netlist-sim-faults: scan-flush-fault netlist-xcheck-fault netlist-bist-fault
