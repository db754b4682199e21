# CORE FLOW
include flow/stc_core/sources.mk

STC_CORE_WORK := build/stc_core
STC_CORE_RESULTS := $(STC_CORE_WORK)/results/asap7/stc_core/base
STC_CORE_REPORTS := $(STC_CORE_WORK)/reports/asap7/stc_core/base
STC_CORE_CONFIG := flow/stc_core/config.mk
# The top runs on 12 threads, pinned, since detailed routing repeats exactly
# only at a fixed count.
STC_CORE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(STC_CORE_CONFIG) WORK_HOME=$(STC_CORE_WORK) NUM_CORES=12
STC_CORE_STAGE := scripts/stc_core_stage.sh

# Checks one mode's constraints on a stage's database in a session of its own.
stc_core_check = $(STC_CORE_ORFS) run RUN_SCRIPT=flow/stc_core/mode_check.tcl \
  RUN_LOG_NAME_STEM=$(2)_$(1) STC_CORE_MODE=$(1) STC_CORE_DATABASE=$(2)

# STAGE INPUTS
# Each stage hashes these files and the stamp of the stage before it.
STC_CORE_COMMON := $(STC_CORE_CONFIG) flow/stc_core/sources.mk flow/stc_core/mode_check.tcl \
  $(addprefix constraints/stc_core/,clocks.sdc ports.sdc scan.sdc flow.sdc func.sdc shift.sdc)
STC_CORE_TILE := $(STC_CORE_TILE_LEF) $(STC_CORE_TILE_SLOW_LIB) $(STC_CORE_TILE_FAST_LIB)
STC_CORE_FLOORPLAN_HOOKS := $(addprefix flow/stc_core/,die.tcl floorplan.tcl scan_swap.tcl pdn.tcl \
  floorplan_checks.tcl checks.tcl)
STC_CORE_PLACE_HOOKS := $(addprefix flow/stc_core/,scan_stitch.tcl repair.tcl place_checks.tcl checks.tcl)

.PHONY: stc_core-synth stc_core-floorplan stc_core-place

# The netlist is also kept as 1_synth.v, the name sign-off reads.
stc_core-synth: stc_tile-final-views
	$(STC_CORE_STAGE) synth "" \
	  "$(STC_CORE_COMMON) $(STC_CORE_VERILOG_FILES) $(STC_CORE_TILE)" \
	  "$(STC_CORE_RESULTS)/1_synth.v $(STC_CORE_RESULTS)/1_synth.odb $(STC_CORE_RESULTS)/1_synth.sdc" \
	  bash -c 'rm -f $(STC_CORE_RESULTS)/clock_period.txt \
	    && $(STC_CORE_ORFS) do-yosys-canonicalize do-yosys do-1_synth \
	    && cp $(STC_CORE_RESULTS)/1_2_yosys.v $(STC_CORE_RESULTS)/1_synth.v \
	    && $(call stc_core_check,flow,1_synth) \
	    && $(call stc_core_check,func,1_synth) \
	    && $(call stc_core_check,shift,1_synth)'

# CI's synthesis for signoff --early, in a folder of its own, reads the placed
# tile's views so that CI need not route the tile. The tile is a black box to
# synthesis, so the netlist is the same as with the routed views.
STC_CORE_EARLY_WORK := build/stc_core_early
STC_CORE_EARLY_RESULTS := $(STC_CORE_EARLY_WORK)/results/asap7/stc_core/base
STC_CORE_EARLY_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(STC_CORE_CONFIG) WORK_HOME=$(STC_CORE_EARLY_WORK) NUM_CORES=8 \
  STC_CORE_TILE_VIEWS=$(STC_TILE_VIEWS)
stc_core_early_check = $(STC_CORE_EARLY_ORFS) run RUN_SCRIPT=flow/stc_core/mode_check.tcl \
  RUN_LOG_NAME_STEM=$(2)_$(1) STC_CORE_MODE=$(1) STC_CORE_DATABASE=$(2)

.PHONY: stc_core-synth-early
stc_core-synth-early: stc_tile-views
	$(STC_CORE_STAGE) synth_early "" \
	  "$(STC_CORE_COMMON) $(STC_CORE_VERILOG_FILES) $(addprefix $(STC_TILE_VIEWS)/,stc_tile.lef stc_tile_slow.lib stc_tile_fast.lib)" \
	  "$(STC_CORE_EARLY_RESULTS)/1_synth.v $(STC_CORE_EARLY_RESULTS)/1_synth.odb" \
	  bash -c 'rm -f $(STC_CORE_EARLY_RESULTS)/clock_period.txt \
	    && $(STC_CORE_EARLY_ORFS) do-yosys-canonicalize do-yosys do-1_synth \
	    && cp $(STC_CORE_EARLY_RESULTS)/1_2_yosys.v $(STC_CORE_EARLY_RESULTS)/1_synth.v \
	    && $(call stc_core_early_check,flow,1_synth) \
	    && $(call stc_core_early_check,func,1_synth) \
	    && $(call stc_core_early_check,shift,1_synth)'

stc_core-floorplan: stc_core-synth
	$(STC_CORE_STAGE) floorplan synth \
	  "$(STC_CORE_COMMON) $(STC_CORE_FLOORPLAN_HOOKS)" \
	  "$(STC_CORE_RESULTS)/2_floorplan.odb $(STC_CORE_RESULTS)/2_floorplan.sdc" \
	  $(STC_CORE_ORFS) do-floorplan

# Setup repair runs before detailed placement (repair.tcl), so the placement
# checks cover the repaired netlist. Placement ends with each mode's
# constraints checked and timed at SS.
stc_core-place: stc_core-floorplan
	$(STC_CORE_STAGE) place floorplan \
	  "$(STC_CORE_COMMON) $(STC_CORE_PLACE_HOOKS)" \
	  "$(STC_CORE_RESULTS)/3_place.odb $(STC_CORE_RESULTS)/3_place.sdc" \
	  bash -c '$(STC_CORE_ORFS) do-place \
	    && $(call stc_core_check,flow,3_place) \
	    && $(call stc_core_check,func,3_place) \
	    && $(call stc_core_check,shift,3_place)'

# CLOCK TREE AND ROUTING
STC_CORE_CTS_HOOKS := constraints/stc_core/scan_enable.sdc $(addprefix flow/stc_core/,pre_cts.tcl clock_htree.tcl clock_tree.tcl clock_balance.tcl tile_clock_pins.tcl \
  clock_arrival.tcl reports.tcl hold_padding.tcl)
STC_CORE_REPORT_HOOKS := $(addprefix flow/stc_core/,clock_arrival.tcl reports.tcl)
# The tile's clock insertion delay, which flow/stc_tile/insertion.tcl writes
# beside its views; clock_balance.tcl reads it there.
STC_CORE_TILE_INSERTION := $(STC_CORE_TILE_VIEWS)/stc_tile_insertion.txt

.PHONY: stc_core-cts stc_core-grt stc_core-route stc_core-final

stc_core-cts: stc_core-place stc_tile-insertion
	$(STC_CORE_STAGE) cts place \
	  "$(STC_CORE_COMMON) $(STC_CORE_CTS_HOOKS) $(STC_CORE_TILE_INSERTION)" \
	  "$(STC_CORE_RESULTS)/4_cts.odb $(STC_CORE_RESULTS)/4_cts.sdc" \
	  $(STC_CORE_ORFS) do-cts

stc_core-grt: stc_core-cts
	$(STC_CORE_STAGE) grt cts \
	  "$(STC_CORE_COMMON) flow/stc_core/pre_global_route.tcl flow/stc_core/hold_padding.tcl flow/stc_core/global_route.tcl $(STC_CORE_REPORT_HOOKS)" \
	  "$(STC_CORE_RESULTS)/5_1_grt.odb $(STC_CORE_RESULTS)/5_1_grt.sdc" \
	  $(STC_CORE_ORFS) do-5_1_grt

stc_core-route: stc_core-grt
	$(STC_CORE_STAGE) route grt \
	  "$(STC_CORE_COMMON) flow/stc_core/pre_detail_route.tcl" \
	  "$(STC_CORE_RESULTS)/5_route.odb $(STC_CORE_RESULTS)/5_route.sdc" \
	  $(STC_CORE_ORFS) PRE_DETAIL_ROUTE_TCL=flow/stc_core/pre_detail_route.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage merges the tile's GDS and ends with each sign-off mode timed
# at both corners on the extracted parasitics.
stc_core-final: stc_core-route
	$(STC_CORE_STAGE) final route \
	  "$(STC_CORE_COMMON) $(STC_CORE_TILE_GDS) flow/stc_core/final_report.tcl flow/stc_core/final_timing.tcl \
	   $(STC_CORE_REPORT_HOOKS)" \
	  "$(STC_CORE_RESULTS)/6_final.odb $(STC_CORE_RESULTS)/6_final.gds $(STC_CORE_RESULTS)/6_final.spef \
	   $(STC_CORE_REPORTS)/6_stc_core_timing_func.rpt $(STC_CORE_REPORTS)/6_stc_core_timing_shift.rpt" \
	  bash -c '$(STC_CORE_ORFS) do-finish do-gds \
	    && $(STC_CORE_ORFS) run RUN_SCRIPT=flow/stc_core/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_func STC_CORE_MODE=func \
	    && $(STC_CORE_ORFS) run RUN_SCRIPT=flow/stc_core/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_shift STC_CORE_MODE=shift'

# ROUTED ECO
# Slew, setup and hold repair on the routed top's extracted parasitics, with the
# top routed again from a new global route, then the final stage and GDS
# again, each round in a flow variant of its own.
# $(1) round's variant, $(2) the variant that it reads, $(3) hold margin (ps),
# $(4) the round's script
define stc_core_eco
	$(STC_CORE_STAGE) $(1) $(if $(filter base,$(2)),final,$(2)) \
	  "$(STC_CORE_COMMON) $(STC_CORE_TILE_GDS) $(STC_CORE_TILE_INSERTION) $(4) flow/stc_core/eco_open.tcl flow/stc_core/eco_close.tcl flow/stc_core/input_trim.tcl flow/stc_core/hold_padding.tcl flow/stc_core/clock_balance.tcl flow/stc_core/tile_clock_pins.tcl \
	   flow/stc_core/final_report.tcl flow/stc_core/final_timing.tcl $(STC_CORE_REPORT_HOOKS)" \
	  "$(STC_CORE_WORK)/results/asap7/stc_core/$(1)/6_final.odb $(STC_CORE_WORK)/results/asap7/stc_core/$(1)/6_final.gds \
	   $(STC_CORE_WORK)/results/asap7/stc_core/$(1)/6_final.spef \
	   $(STC_CORE_WORK)/reports/asap7/stc_core/$(1)/6_stc_core_timing_func.rpt \
	   $(STC_CORE_WORK)/reports/asap7/stc_core/$(1)/6_stc_core_timing_shift.rpt" \
	  bash -c 'mkdir -p $(STC_CORE_WORK)/results/asap7/stc_core/$(1) \
	    && $(STC_CORE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=6_eco \
	      STC_CORE_ECO_SOURCE=$(STC_CORE_WORK)/results/asap7/stc_core/$(2) STC_CORE_HOLD_MARGIN=$(3) \
	    && $(STC_CORE_ORFS) FLOW_VARIANT=$(1) do-finish do-gds \
	    && $(STC_CORE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/stc_core/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_func STC_CORE_MODE=func \
	    && $(STC_CORE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/stc_core/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_shift STC_CORE_MODE=shift'
endef

# The first round, on the base run's extracted parasitics, balances the clock
# trees and repairs; its clock changes are timed on placement estimates until
# they are routed. The second round, on the first round's extracted layout,
# changes no clock net: it trims the input ports' hold buffers and repairs the
# data paths again (eco_data.tcl).
#
# A third round repairs what the second round's route left short, on its
# extracted layout (eco_last.tcl), with no trim and no clock change: setup by
# threshold-voltage swaps alone, then slew and hold. It keeps the wires of
# every net that it does not touch, and a swapped cell's nets count as
# untouched.
#
# A fourth round runs the third round's script again on the third round's
# extracted layout. The route of each round still moves some nets that it
# does not touch, where they pass the pins of its new cells. In the
# release-1.3 run the third round's route took net3508, an untouched operand
# input wire of 142 um beside the nets of its slew buffers, from 28.0 to
# 35.4 fF, and its load place12334/A from 230.5 to 329.0 ps, over the limit
# of 320. Only a reading after the route finds such a change. The fourth
# round's layout is the top's last, which the sign-off, the routed checks and
# the hand-off read.
STC_CORE_ECO_RESULTS := $(STC_CORE_WORK)/results/asap7/stc_core/eco4
.PHONY: stc_core-eco1 stc_core-eco2 stc_core-eco3 stc_core-eco
stc_core-eco1: stc_core-final
	$(call stc_core_eco,eco,base,5,flow/stc_core/eco.tcl)

stc_core-eco2: stc_core-eco1
	$(call stc_core_eco,eco2,eco,5,flow/stc_core/eco_data.tcl)

stc_core-eco3: stc_core-eco2
	$(call stc_core_eco,eco3,eco2,5,flow/stc_core/eco_last.tcl)

stc_core-eco: stc_core-eco3
	$(call stc_core_eco,eco4,eco3,5,flow/stc_core/eco_last.tcl)

# What each ECO round moved: the extracted capacitance of the nets that it did
# not touch, before and after it (scripts/eco_moved.py). A report, not a check:
# it fails only when an input is missing or unparsed.
STC_CORE_RESULTS_ROOT := $(STC_CORE_WORK)/results/asap7/stc_core
STC_CORE_REPORTS_ROOT := $(STC_CORE_WORK)/reports/asap7/stc_core
.PHONY: report-eco-moved
report-eco-moved: stc_core-eco
	python3 scripts/eco_moved.py $(STC_CORE_RESULTS_ROOT)/base/6_final.spef $(STC_CORE_RESULTS_ROOT)/eco/6_final.spef \
	  $(STC_CORE_REPORTS_ROOT)/eco/6_eco_touched_nets.txt $(STC_CORE_REPORTS_ROOT)/eco/6_eco_moved.rpt
	python3 scripts/eco_moved.py $(STC_CORE_RESULTS_ROOT)/eco/6_final.spef $(STC_CORE_RESULTS_ROOT)/eco2/6_final.spef \
	  $(STC_CORE_REPORTS_ROOT)/eco2/6_eco_touched_nets.txt $(STC_CORE_REPORTS_ROOT)/eco2/6_eco_moved.rpt
	python3 scripts/eco_moved.py $(STC_CORE_RESULTS_ROOT)/eco2/6_final.spef $(STC_CORE_RESULTS_ROOT)/eco3/6_final.spef \
	  $(STC_CORE_REPORTS_ROOT)/eco3/6_eco_touched_nets.txt $(STC_CORE_REPORTS_ROOT)/eco3/6_eco_moved.rpt
	python3 scripts/eco_moved.py $(STC_CORE_RESULTS_ROOT)/eco3/6_final.spef $(STC_CORE_RESULTS_ROOT)/eco4/6_final.spef \
	  $(STC_CORE_REPORTS_ROOT)/eco4/6_eco_touched_nets.txt $(STC_CORE_REPORTS_ROOT)/eco4/6_eco_moved.rpt
