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

# Setup is repaired at the slow corner and hold at the fast one. The SRAMs have a typical view
# only, so the same view stands in at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core is sized in the floorplan hook from the cell area, so no area variable is set here.
export GME_UTILIZATION = 0.56
export GME_ASPECT = 1.2
export GME_DIE_MARGIN = 1.08
# The core of release 1.1 (die 206.604 x 247.590 um). Without it the core is sized from the
# cell area, which release 1.2's smaller netlist would have shrunk by 96 um2.
export GME_CORE_SIZE = 204.444 245.430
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
export POST_GLOBAL_PLACE_TCL = $(GME_HOME)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(GME_HOME)/flow/place_checks.tcl
export GME_SCAN_CHAINS = 16
# Spare groups for metal-only fixes, added after the scan stitch (specification, section 15).
# Each tie cell takes up to 24 spare inputs, and a group's cells stand in rows of 4.5 um.
export GME_SPARE_TIE = TIELOx1_ASAP7_75t_L
export GME_SPARE_TIE_FANOUT = 24
export GME_SPARE_ROW_WIDTH = 4.5
# The placement stage does not see MACRO_PLACE_HALO, which also keeps the groups off the macros.
export GME_SPARE_HALO = $(firstword $(MACRO_PLACE_HALO))

# CLOCK TREE
# LVT buffers, with the skew bounded so that the builder does not spend it on data paths.
# The clusters are driven by BUFx6f, which draws half the energy of a BUFx12f a cycle, with up
# to 40 sinks and 55 ps of slew at SS, so that the clock pins stay under sign-off's 60 ps at every
# corner. The flop's clock-pin energy rises by under 1% from 40 to 80 ps.
export PRE_CTS_TCL = $(GME_HOME)/flow/cts.tcl
# The trunk takes only BUFx12f and BUFx16f: a weak trunk buffer (BUFx4 at 65 ps) left one branch
# 40 ps behind the mean register after routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only \
  -max_skew 50 -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_L -sink_clustering_size 40 -max_slew 55
# Sizes of each SRAM's own clock buffer after its gate, tried with each level above its pin
# registers' leaf. A BUFx3 or BUFx2 left the SRAM clock pin at 77 ps of slew at TT.
export GME_SRAM_CLOCK_BUFFERS = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
# Buffer beside the tap net's driver that drives the wire to an SRAM's gate or a lifted gate, and
# the delay buffer that may follow it at the gate, to set the lead within a level
export GME_SRAM_CLOCK_TAP = BUFx12f_ASAP7_75t_L
export GME_SRAM_CLOCK_DELAY = BUFx4_ASAP7_75t_L
# Designed lead (ps at SS, placement parasitics) of each SRAM clock over the mean register. The
# routed leads came out 15 ps below to 14 ps above this estimate. The clock check wants 15 to 50,
# and an SRAM input goes without hold cells from about 30 ps at SS, so the aim lies above the
# middle of the check's window, and the trim on the routed layout mends the rest.
export GME_SRAM_CLOCK_LEAD = 40
# A gated branch whose registers trail the mean register by more than this (ps at SS, placement
# parasitics) is tried one level further up the tree, so that it does not spend the skew that the
# SRAM leads need. In trial s1 the estimate read the worst branch 23 ps early (+17 for +40 routed).
export GME_GATED_BRANCH_LAG = 10

# TIMING REPAIR
# Repair after the tree runs in the post-tree hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GME_HOME)/flow/cts_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# The hold ECO on the routed design repairs to this margin, from extracted parasitics
export GME_ECO_HOLD_MARGIN = 4
# Its rounds, one corner each. The round at SS mends scan and port inputs into gated branches that
# came out late after routing (scan_in[5] into the peak unit missed by 1.1 ps at SS in trial s2).
export GME_ECO_CORNERS = fast fast slow
# The SRAM clock trim before the hold ECO, in ps at SS from extracted parasitics. A lead below 15
# ps leaves the SRAM's inputs a thin hold margin at FF (S0 led by 10.3 ps in run speed-3), and one
# above 50 takes the skew budget. A change on a tree net moved the other leads by up to 3 ps in
# trial sp4, so the trim keeps 2 ps inside the first bound and 5 inside the second.
export GME_SRAM_LEAD_FLOOR = 17
export GME_SRAM_LEAD_CEILING = 45

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(GME_HOME)/flow/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(GME_HOME)/flow/detail_route.tcl
export POST_FILLCELL_TCL = $(GME_HOME)/flow/fill.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(GME_HOME)/flow/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(GME_HOME)/flow/final_report.tcl
