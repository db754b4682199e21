include flow/stc_core/sources.mk

# DESIGN
export DESIGN_NAME = stc_core
export DESIGN_NICKNAME = stc_core
export PLATFORM = asap7

export VERILOG_FILES = $(STC_CORE_VERILOG_FILES)
export SDC_FILE = constraints/stc_core/flow.sdc
# ORFS drops SDC_FILE after synthesis, and the checks after placement read the
# committed files again.
export STC_CORE_SDC = $(SDC_FILE)

# HARDENED TILE
export ADDITIONAL_LEFS = $(STC_CORE_TILE_LEF)
export ADDITIONAL_LIBS = $(STC_CORE_TILE_SLOW_LIB)

# LIBRARIES AND CORNERS
# As in the tile. The first flavour gives the flip-flops, clock buffers and ties.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STC_CORE_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STC_CORE_TILE_FAST_LIB)

# The platform assigns DONT_USE_CELLS after this file is read, so only an
# override holds. DFFHQx4 has no scan twin. SDF cells stay usable, so the
# resizer can size the scan flip-flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN
# die.tcl derives DIE_AREA and CORE_AREA from the tile's size and the bands.
# floorplan.tcl places the tiles and every pin, so ORFS places no pins.
export PRE_FLOORPLAN_TCL = flow/stc_core/die.tcl
export FOOTPRINT_TCL = flow/stc_core/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/stc_core/scan_swap.tcl
export PDN_TCL = flow/stc_core/pdn.tcl
export POST_PDN_TCL = flow/stc_core/floorplan_checks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/stc_core/scan_stitch.tcl
export POST_RESIZE_TCL = flow/stc_core/repair.tcl
export POST_DETAIL_PLACE_TCL = flow/stc_core/place_checks.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tiles' views give their insertion delay as clock-tree arcs, which the
# tree builder adds to each tile pin when it balances the registers against
# the tiles. The port budgets count from the built tree, so timing repair waits
# until clock_tree.tcl has read the SDC again.
export PRE_CTS_TCL = flow/stc_core/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Clusters of at most 30 sinks within 50 um, and buffers 100 um apart on the
# trunks, gave a shorter tree with less spread than the defaults.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 100 -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/stc_core/clock_tree.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# ROUTING
# Clock nets route on M6 and M7, where the tree is estimated. The flow applies
# the clock layers only in the floorplan session, so pre_global_route.tcl sets
# them again.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = flow/stc_core/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/stc_core/global_route.tcl
export ADDITIONAL_GDS = $(STC_CORE_TILE_GDS)

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/stc_core/final_report.tcl
