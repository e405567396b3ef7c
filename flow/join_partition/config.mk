export DESIGN_NAME = join_partition
export PLATFORM = asap7

# LIBRARIES
# Low threshold is the main flavour; super-low is allowed for repair within the SLVT share.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/join_partition/flow.sdc

# FLOORPLAN
# Outline from the first synthesis: an SRAM row of eight lane pairs on the outer edge and a logic band on
# the spine side (see the specification, Floorplan).
export PART_WIDTH ?= 389.286
export PART_HEIGHT ?= 149.04
export DIE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/join_partition/macros.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/join_partition/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/join_partition/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export PLACE_DENSITY = 0.66
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
# Flip-flops become scan flops after the floorplan and are stitched by location after the first global
# placement, into sixteen chains between the partition's own scan pins.
export SCAN_CLOCKS = clk
export SCAN_CHAINS = 16
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
# After the tree is built the chains are stitched again in the order of its leaves, because shift hold
# between flops on different leaves called for about one hold buffer per flop.
export SCAN_ORDER_BY_LEAF = 1

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/rc.tcl

# CLOCK TREE AND ROUTING
include $(PROJECT_DIR)/flow/common/route.mk
