# TILE FLOW
STC_TILE_WORK := build/stc_tile
STC_TILE_RESULTS := $(STC_TILE_WORK)/results/asap7/stc_tile/base
STC_TILE_VIEWS := $(STC_TILE_WORK)/views
STC_TILE_CONFIG := flow/stc_tile/config.mk
STC_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(STC_TILE_CONFIG) WORK_HOME=$(STC_TILE_WORK) NUM_CORES=8
STC_TILE_STAGE := scripts/stc_tile_stage.sh

# STAGE INPUTS
# Each stage hashes these files and the stamp of the stage before it.
STC_TILE_COMMON := $(STC_TILE_CONFIG) \
  $(addprefix constraints/stc_tile/,flow.sdc clocks.sdc boundary.sdc ports.sdc)
STC_TILE_RTL := $(shell grep -o 'rtl/[A-Za-z0-9_]*\.sv' $(STC_TILE_CONFIG))
STC_TILE_FLOORPLAN_HOOKS := $(addprefix flow/stc_tile/,floorplan.tcl scan_swap.tcl pdn.tcl pins.tcl)
STC_TILE_GP_HOOKS := $(addprefix flow/stc_tile/,global_place.tcl scan_stitch.tcl checks.tcl)
STC_TILE_PLACE_HOOKS := flow/stc_tile/detail_place.tcl

.PHONY: stc_tile-synth stc_tile-floorplan stc_tile-gp stc_tile-place stc_tile-views

stc_tile-synth:
	@$(STC_TILE_STAGE) synth "" \
	  "$(STC_TILE_COMMON) $(STC_TILE_RTL)" \
	  "$(STC_TILE_RESULTS)/1_2_yosys.v $(STC_TILE_RESULTS)/1_synth.odb $(STC_TILE_RESULTS)/1_synth.sdc" \
	  bash -c 'rm -f $(STC_TILE_RESULTS)/clock_period.txt && $(STC_TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth'

stc_tile-floorplan: stc_tile-synth
	@$(STC_TILE_STAGE) floorplan synth \
	  "$(STC_TILE_COMMON) $(STC_TILE_FLOORPLAN_HOOKS)" \
	  "$(STC_TILE_RESULTS)/2_floorplan.odb $(STC_TILE_RESULTS)/2_floorplan.sdc" \
	  $(STC_TILE_ORFS) do-floorplan

# Global placement alone, for CI.
stc_tile-gp: stc_tile-floorplan
	@$(STC_TILE_STAGE) gp floorplan \
	  "$(STC_TILE_COMMON) $(STC_TILE_GP_HOOKS)" \
	  "$(STC_TILE_RESULTS)/3_3_place_gp.odb" \
	  $(STC_TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

stc_tile-place: stc_tile-gp
	@$(STC_TILE_STAGE) place gp \
	  "$(STC_TILE_COMMON) $(STC_TILE_PLACE_HOOKS)" \
	  "$(STC_TILE_RESULTS)/3_place.odb $(STC_TILE_RESULTS)/3_place.sdc" \
	  $(STC_TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Abstract and timing views of the placed tile for the top, one corner in each
# session.
stc_tile-views: stc_tile-place
	@$(STC_TILE_STAGE) views place \
	  "$(STC_TILE_COMMON) constraints/stc_tile/views.sdc flow/stc_tile/views.tcl" \
	  "$(STC_TILE_VIEWS)/stc_tile.lef $(STC_TILE_VIEWS)/stc_tile_slow.lib $(STC_TILE_VIEWS)/stc_tile_fast.lib" \
	  bash -c '$(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/views.tcl RUN_LOG_NAME_STEM=views_slow STC_TILE_VIEW_CORNER=slow STC_TILE_VIEWS=$(STC_TILE_VIEWS) && $(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/views.tcl RUN_LOG_NAME_STEM=views_fast STC_TILE_VIEW_CORNER=fast STC_TILE_VIEWS=$(STC_TILE_VIEWS)'

# Each placement check must stop on a database with its fault planted, and
# the clean database must pass them all.
.PHONY: stc_tile-check-test
stc_tile-check-test: stc_tile-gp
	@for fault in clean sdc endpoint macro supply chain; do \
	  $(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/check_test.tcl RUN_LOG_NAME_STEM=check_test_$$fault \
	    STC_TILE_FAULT=$$fault || exit 1; \
	done
