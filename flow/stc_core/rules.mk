# CORE FLOW
include flow/stc_core/sources.mk

STC_CORE_WORK := build/stc_core
STC_CORE_RESULTS := $(STC_CORE_WORK)/results/asap7/stc_core/base
STC_CORE_CONFIG := flow/stc_core/config.mk
STC_CORE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(STC_CORE_CONFIG) WORK_HOME=$(STC_CORE_WORK) NUM_CORES=4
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
stc_core-synth: stc_tile-views
	$(STC_CORE_STAGE) synth "" \
	  "$(STC_CORE_COMMON) $(STC_CORE_VERILOG_FILES) $(STC_CORE_TILE)" \
	  "$(STC_CORE_RESULTS)/1_synth.v $(STC_CORE_RESULTS)/1_synth.odb $(STC_CORE_RESULTS)/1_synth.sdc" \
	  bash -c 'rm -f $(STC_CORE_RESULTS)/clock_period.txt \
	    && $(STC_CORE_ORFS) do-yosys-canonicalize do-yosys do-1_synth \
	    && cp $(STC_CORE_RESULTS)/1_2_yosys.v $(STC_CORE_RESULTS)/1_synth.v \
	    && $(call stc_core_check,flow,1_synth) \
	    && $(call stc_core_check,func,1_synth) \
	    && $(call stc_core_check,shift,1_synth)'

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
