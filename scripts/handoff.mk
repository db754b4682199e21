# HAND-OFF VIEWS
# The views of the last routed run for chip integration (doc/integration.rst),
# written into build/handoff from the flow's results and never committed.
# HANDOFF_RUNS names the runs in the manifest, such as
# "stc_tile-04 stc_core-04".
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
HANDOFF_RUNS ?=
HANDOFF_OPENROAD := timeout 1800 openroad -threads 4 -exit -no_init -no_splash
HANDOFF_SOURCES = --tile-views $(STC_TILE_FINAL_VIEWS) --tile-results $(STC_TILE_RESULTS) \
  --core-results $(STC_CORE_ECO_RESULTS)
HANDOFF_TILE_LIBERTY = TILE_LIBERTY_SS=$(STC_TILE_FINAL_VIEWS)/stc_tile_slow.lib \
  TILE_LIBERTY_FF=$(STC_TILE_FINAL_VIEWS)/stc_tile_fast.lib

# $(1) log name, $(2) command
handoff_step = $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }

# Each mode reads the SDC files that the sign-off configuration lists for it.
# $(1) level, $(2) mode, $(3) results folder, $(4) more settings
handoff_constraints = sdc="$$(python3 scripts/handoff_modes.py signoff/$(1).toml $(2))" && \
  $(call handoff_step,$(1)_$(2)_sdc,LEVEL=$(1) MODE=$(2) SDC="$$sdc" ODB=$(3)/6_final.odb \
  SPEF=$(3)/6_final.spef OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc $(4) $(HANDOFF_OPENROAD) scripts/handoff_constraints.tcl)

.PHONY: handoff
handoff: stc_tile-final-views stc_core-eco
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/stc_tile $(HANDOFF)/stc_core $(HANDOFF_WORK)
	python3 scripts/handoff_manifest.py collect --out $(HANDOFF) $(HANDOFF_SOURCES)
	$(call handoff_step,stc_core_lef,ODB=$(STC_CORE_ECO_RESULTS)/6_final.odb OUT=$(HANDOFF)/stc_core/stc_core.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl)
	$(call handoff_constraints,stc_tile,func,$(STC_TILE_RESULTS))
	$(call handoff_constraints,stc_tile,shift,$(STC_TILE_RESULTS))
	$(call handoff_constraints,stc_core,func,$(STC_CORE_ECO_RESULTS),$(HANDOFF_TILE_LIBERTY))
	$(call handoff_constraints,stc_core,shift,$(STC_CORE_ECO_RESULTS),$(HANDOFF_TILE_LIBERTY))
	python3 scripts/handoff_scan.py stc_tile --odb $(STC_TILE_RESULTS)/6_final.odb \
	  --out $(HANDOFF)/stc_tile --work $(HANDOFF_WORK)/scan_stc_tile
	python3 scripts/handoff_scan.py stc_core --odb $(STC_CORE_ECO_RESULTS)/6_final.odb \
	  --block-odb $(STC_TILE_RESULTS)/6_final.odb --out $(HANDOFF)/stc_core --work $(HANDOFF_WORK)/scan_stc_core
	python3 scripts/handoff_manifest.py manifest --out $(HANDOFF) $(HANDOFF_SOURCES) --runs "$(HANDOFF_RUNS)"

# VIEW CHECKS
# The tile's Liberty views against flat timing of both netlists at every tile
# pin, and its abstract against the routed tile and the top's placement.
CHECKS_VIEWS_TIMING = timeout 7200 python3 scripts/handoff_views_timing.py --handoff $(HANDOFF) \
  --work $(CHECKS_WORK)/views-timing
CHECKS_VIEWS_LEF = LEF=$(HANDOFF)/stc_tile/stc_tile.lef TILE_ODB=$(STC_TILE_FINAL_ODB) \
  CORE_ODB=$(STC_CORE_FINAL_ODB) CONFIG=$(STC_TILE_CONFIG) WORK=$(CHECKS_WORK)/views-lef \
  timeout 1800 $(CHECKS_OPENROAD) scripts/handoff_views_lef.tcl

.PHONY: check-views-timing check-views-lef
check-views-timing: handoff scripts/handoff_views_timing.py scripts/handoff_pin_slacks.tcl scripts/ground_spef.py
	$(call check_pair,views-timing,$(CHECKS_VIEWS_TIMING),$(CHECKS_VIEWS_TIMING) --spoil,\
	  ^CHECK.FAIL.views_timing_slow:.*d_out_data.7 ^CHECK.FAIL.views_timing_fast:.*d_out_data.7)

check-views-lef: handoff scripts/handoff_views_lef.tcl scripts/check_floorplan.tcl
	$(call check_pair,views-lef,$(CHECKS_VIEWS_LEF),SPOIL=1 $(CHECKS_VIEWS_LEF),\
	  ^CHECK.FAIL.views_lef_pins: ^CHECK.FAIL.views_lef_neighbours:)
