export DESIGN_NAME = join_engine
export PLATFORM = asap7

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
PARTITION_VIEWS = $(PROJECT_DIR)/build/join_partition/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PARTITION_VIEWS)/join_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/join_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/join_partition_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/join_partition.gds

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/join_engine/flow.sdc

# FLOORPLAN
# Two rows of partitions around the spine, channels between the copies (see the specification, Floorplan).
# Heights are whole rows (0.27 um) and widths whole sites (0.054 um), so that the core is the die.
export PART_WIDTH ?= 389.286
export PART_HEIGHT ?= 149.04
export CHANNEL_WIDTH ?= 11.988
export SPINE_HEIGHT ?= 97.2
DIE_WIDTH = $(shell awk "BEGIN {print 2 * $(PART_WIDTH) + $(CHANNEL_WIDTH)}")
DIE_HEIGHT = $(shell awk "BEGIN {print 2 * $(PART_HEIGHT) + $(SPINE_HEIGHT)}")
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
# The west stage is wide enough for the hold buffers of the passing bus's inputs, and the east stage for the
# counters and the configuration synchronizer. The central region grew by 1.35 um a side with the order log's
# registered heads, which keeps the regions at 63% at the floorplan.
export LOGIC_CENTRE_HALF_WIDTH ?= 45.306
export LOGIC_WEST_WIDTH ?= 11.34
export LOGIC_EAST_WIDTH ?= 16.2
export LOGIC_COLUMN_WIDTH ?= 2.16
# The SRAM bays stand in the passing-bus corridors, beyond the partitions' pin fields. The ingress bay takes
# all but the spine's lowest 5.4 um, since the merge's flags and the queued timestamps overflowed the global
# route at the bay's east end when it stopped 21.6 um above the spine's floor.
export INGRESS_BAY_HEIGHT ?= 91.8
export EGRESS_BAY_HEIGHT ?= 54.0
export INGRESS_BAY_X ?= 233.1
export EGRESS_BAY_X ?= 490.86
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/join_engine/macros.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/join_engine/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/join_engine/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export PLACE_DENSITY = 0.68
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/fence_members.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# Eight chains between the top's own scan pins. The stitch orders every clk flop ahead of every hclk flop,
# so one chain passes from the clk tree to the hclk tree, through the one lockup latch.
export SCAN_CLOCKS = clk hclk
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_ORDER_BY_LEAF = 1

# PINS
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/rc.tcl

# CLOCK TREE AND ROUTING
include $(PROJECT_DIR)/flow/common/route.mk
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/join_engine/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/join_engine/post_cts.tcl
