# TILE FLOW
STC_TILE_WORK := build/stc_tile
STC_TILE_RESULTS := $(STC_TILE_WORK)/results/asap7/stc_tile/base
STC_TILE_REPORTS := $(STC_TILE_WORK)/reports/asap7/stc_tile/base
STC_TILE_VIEWS := $(STC_TILE_WORK)/views
STC_TILE_FINAL_VIEWS := $(STC_TILE_WORK)/final_views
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
STC_TILE_CTS_HOOKS := $(addprefix flow/stc_tile/,clock_wires.tcl clock_tree.tcl reports.tcl)
STC_TILE_VIEW_INPUTS := constraints/stc_tile/views.sdc flow/stc_tile/views.tcl constraints/stc_tile/view_tables.sdc \
  flow/stc_tile/view_tables.tcl flow/stc_tile/view_tables.py flow/stc_tile/view_design.tcl

.PHONY: stc_tile-synth stc_tile-floorplan stc_tile-gp stc_tile-place stc_tile-views
.PHONY: stc_tile-cts stc_tile-grt stc_tile-route stc_tile-final stc_tile-final-views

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

# Abstract and timing views for the top, one corner in each session: $(1)
# stage, $(2) the stage that they are written from, $(3) folder. Each corner's
# model from write_timing_model gets its checks and clock-to-output arcs from
# the tables of flow/stc_tile/view_tables.tcl, a session for the inputs and
# one for each load.
STC_TILE_VIEW_PARTS := inputs load1.44 load2.88 load5.76 load11.52 load23.04 load46.08 load92.16
define stc_tile_views
	@$(STC_TILE_STAGE) $(1) $(2) \
	  "$(STC_TILE_COMMON) $(STC_TILE_VIEW_INPUTS)" \
	  "$(3)/stc_tile.lef $(3)/stc_tile_slow.lib $(3)/stc_tile_typical.lib $(3)/stc_tile_fast.lib" \
	  bash -c 'set -e; rm -rf $(3)/tables; \
	    for corner in slow typical fast; do \
	      $(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/views.tcl RUN_LOG_NAME_STEM=$(1)_$$corner \
	        STC_TILE_VIEW_CORNER=$$corner STC_TILE_VIEW_SOURCE=$(2) STC_TILE_VIEWS=$(3); \
	      for part in $(STC_TILE_VIEW_PARTS); do \
	        $(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/view_tables.tcl RUN_LOG_NAME_STEM=$(1)_$${corner}_$$part \
	          STC_TILE_VIEW_CORNER=$$corner STC_TILE_VIEW_SOURCE=$(2) STC_TILE_VIEWS=$(3) STC_TILE_VIEW_PART=$$part; \
	      done; \
	      python3 flow/stc_tile/view_tables.py $(3)/stc_tile_$${corner}_model.lib $(3)/stc_tile_$$corner.lib \
	        $(3)/tables/stc_tile_$${corner}_*.txt; \
	    done'
endef

stc_tile-views: stc_tile-place
	$(call stc_tile_views,views,place,$(STC_TILE_VIEWS))

# CLOCK TREE AND ROUTING
stc_tile-cts: stc_tile-place
	@$(STC_TILE_STAGE) cts place \
	  "$(STC_TILE_COMMON) $(STC_TILE_CTS_HOOKS)" \
	  "$(STC_TILE_RESULTS)/4_cts.odb $(STC_TILE_RESULTS)/4_cts.sdc" \
	  $(STC_TILE_ORFS) do-cts

stc_tile-grt: stc_tile-cts
	@$(STC_TILE_STAGE) grt cts \
	  "$(STC_TILE_COMMON) flow/stc_tile/global_route.tcl flow/stc_tile/reports.tcl" \
	  "$(STC_TILE_RESULTS)/5_1_grt.odb $(STC_TILE_RESULTS)/5_1_grt.sdc" \
	  $(STC_TILE_ORFS) do-5_1_grt

stc_tile-route: stc_tile-grt
	@$(STC_TILE_STAGE) route grt \
	  "$(STC_TILE_COMMON)" \
	  "$(STC_TILE_RESULTS)/5_route.odb $(STC_TILE_RESULTS)/5_route.sdc" \
	  $(STC_TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage ends with each sign-off mode timed at both corners on the
# extracted parasitics.
stc_tile-final: stc_tile-route
	@$(STC_TILE_STAGE) final route \
	  "$(STC_TILE_COMMON) $(addprefix constraints/stc_tile/,func.sdc shift.sdc) \
	   flow/stc_tile/final_timing.tcl flow/stc_tile/reports.tcl" \
	  "$(STC_TILE_RESULTS)/6_final.odb $(STC_TILE_RESULTS)/6_final.gds $(STC_TILE_RESULTS)/6_final.spef \
	   $(STC_TILE_REPORTS)/6_stc_tile_timing_func.rpt $(STC_TILE_REPORTS)/6_stc_tile_timing_shift.rpt" \
	  bash -c '$(STC_TILE_ORFS) do-finish do-gds \
	    && $(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_func STC_TILE_MODE=func \
	    && $(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_shift STC_TILE_MODE=shift'

stc_tile-final-views: stc_tile-final
	$(call stc_tile_views,final_views,final,$(STC_TILE_FINAL_VIEWS))

# The routed tile's clock insertion delay at SS against the slew at its clock
# pin, beside the views, for the top's clock balance.
.PHONY: stc_tile-insertion
stc_tile-insertion: stc_tile-final-views
	@$(STC_TILE_STAGE) insertion final \
	  "$(STC_TILE_COMMON) flow/stc_tile/insertion.tcl" \
	  "$(STC_TILE_FINAL_VIEWS)/stc_tile_insertion.txt" \
	  $(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/insertion.tcl RUN_LOG_NAME_STEM=6_insertion \
	    STC_TILE_INSERTION=$(STC_TILE_FINAL_VIEWS)

# Each placement check must stop on a database with its fault planted, and
# the clean database must pass them all.
.PHONY: stc_tile-check-test
stc_tile-check-test: stc_tile-gp
	@for fault in clean sdc endpoint macro supply chain; do \
	  $(STC_TILE_ORFS) run RUN_SCRIPT=flow/stc_tile/check_test.tcl RUN_LOG_NAME_STEM=check_test_$$fault \
	    STC_TILE_FAULT=$$fault || exit 1; \
	done
