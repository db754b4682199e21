# DESIGN
export DESIGN_NAME = stc_tile
export DESIGN_NICKNAME = stc_tile
export PLATFORM = asap7

export VERILOG_FILES = rtl/stc_pkg.sv \
                       rtl/stc_clock_gate.sv \
                       rtl/stc_carry_save_adder.sv \
                       rtl/stc_fp8_multiplier.sv \
                       rtl/stc_select_multiply.sv \
                       rtl/stc_reduce_tree.sv \
                       rtl/stc_accumulator.sv \
                       rtl/stc_drain_lane.sv \
                       rtl/stc_tile.sv
export SDC_FILE = constraints/stc_tile/flow.sdc
# ORFS drops SDC_FILE after synthesis, and the checks after global placement
# read the committed file again.
export STC_TILE_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The first flavour gives the flip-flops, clock buffers and ties.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner is only for the top's views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform assigns DONT_USE_CELLS after this file is read, so only an
# override holds. DFFHQx4 is barred because it has no scan twin. SDF cells stay
# usable, so the resizer can size the scan flip-flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/.*\{func ([0-9.]+) .*/\1/p' constraints/stc_tile/clocks.sdc)

# FLOORPLAN
# The tile has a fixed size, which floorplan.tcl sets as
# DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL = flow/stc_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/stc_tile/scan_swap.tcl
export PDN_TCL = flow/stc_tile/pdn.tcl
export POST_PDN_TCL = flow/stc_tile/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/stc_tile/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/stc_tile/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The port budgets count from the built tree's mean arrival, so timing repair
# waits until clock_tree.tcl has read the SDC again.
export PRE_CTS_TCL = flow/stc_tile/clock_wires.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/stc_tile/clock_tree.tcl
# Hold inside a tile read 4 to 6 ps worse in flat timing at the top than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# ROUTING
export POST_GLOBAL_ROUTE_TCL = flow/stc_tile/global_route.tcl
