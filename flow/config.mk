GME_HOME := $(abspath $(dir $(DESIGN_CONFIG))/..)

# DESIGN
export DESIGN_NAME = gme_top
export DESIGN_NICKNAME = gme
export PLATFORM = asap7
export SDC_FILE = $(GME_HOME)/constraints/gme_func.sdc
# The tree step sources the SDC again once the tree is built, after SDC_FILE is gone.
export GME_SDC = $(SDC_FILE)

# LIBRARIES
# Timing repair through placement runs at the slow corner. The flops and clock buffers come
# from the first Vt named.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# The core is sized in the floorplan hook from the cell area, so no area variable is set here.
export GME_UTILIZATION = 0.56
export GME_ASPECT = 1.2
export GME_DIE_MARGIN = 1.08
# Taps and placement repair add about this share to the synthesized cell area.
export GME_CELL_ALLOWANCE = 0.03
export PRE_FLOORPLAN_TCL = $(GME_HOME)/flow/core_size.tcl
export POST_FLOORPLAN_TCL = $(GME_HOME)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(GME_HOME)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(GME_HOME)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(GME_HOME)/flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(GME_HOME)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(GME_HOME)/flow/place_checks.tcl
export GME_SCAN_CHAINS = 16

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
