# Dazhou-STC build entry points

SHELL := /bin/bash
export PROJECT_ROOT := $(CURDIR)

.PHONY: all
all: stc_core-place

include flow/stc_tile/rules.mk
include flow/stc_core/rules.mk
include scripts/checks.mk

# FUNCTION
# The bench, its coverage and mutants, the design description and the locked limits of
# both levels.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 6

.PHONY: check-function
check-function:
	signoff run signoff/stc_tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/stc_tile-function
	signoff run signoff/stc_core.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/stc_core-function

# FLOORPLAN CHECKS
# Each check runs on the real database and then on a copy spoiled in memory,
# where it must report a miss.
floorplan_check = LEVEL=$(1) ODB=$(2) CONFIG=flow/$(1)/config.mk \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan-tile check-floorplan-core
check-floorplan-tile: stc_tile-gp
	$(call floorplan_check,stc_tile,$(STC_TILE_RESULTS)/3_3_place_gp.odb) > build/ci/stc_tile-floorplan.log 2>&1 \
	  || { cat build/ci/stc_tile-floorplan.log; exit 1; }
	tail -n 6 build/ci/stc_tile-floorplan.log
	SPOIL=1 $(call floorplan_check,stc_tile,$(STC_TILE_RESULTS)/3_3_place_gp.odb) > build/ci/stc_tile-floorplan-spoiled.log 2>&1; \
	  grep -q "^FLOORPLAN FAIL" build/ci/stc_tile-floorplan-spoiled.log \
	  || { echo "the floorplan check missed a spoiled pin"; cat build/ci/stc_tile-floorplan-spoiled.log; exit 1; }

check-floorplan-core: stc_core-place
	$(call floorplan_check,stc_core,$(STC_CORE_RESULTS)/3_place.odb) > build/ci/stc_core-floorplan.log 2>&1 \
	  || { cat build/ci/stc_core-floorplan.log; exit 1; }
	tail -n 6 build/ci/stc_core-floorplan.log
	SPOIL=1 $(call floorplan_check,stc_core,$(STC_CORE_RESULTS)/3_place.odb) > build/ci/stc_core-floorplan-spoiled.log 2>&1; \
	  grep -q "^FLOORPLAN FAIL" build/ci/stc_core-floorplan-spoiled.log \
	  || { echo "the floorplan check missed a turned tile"; cat build/ci/stc_core-floorplan-spoiled.log; exit 1; }

# EARLY SIGN-OFF
.PHONY: early-tile early-core
early-tile: stc_tile-gp
	signoff run signoff/stc_tile.toml --early $(STC_TILE_RESULTS)/3_3_place_gp.odb --out build/ci/stc_tile-early

early-core: stc_core-synth-early
	signoff run signoff/stc_core.toml --early $(STC_CORE_EARLY_RESULTS)/1_synth.v -D tile_views=views \
	  --out build/ci/stc_core-early

# CI
.PHONY: ci ci-dirs
ci-dirs:
	mkdir -p build/ci

ci: ci-dirs
	$(MAKE) check-function
	$(MAKE) stc_tile-gp
	$(MAKE) check-floorplan-tile
	$(MAKE) early-tile
	$(MAKE) early-core
	$(MAKE) check-xprop
	$(MAKE) check-scan-tile
	$(MAKE) check-cells-tile

# ROUTED CHECKS
# The project's own checks on the routed layouts of both levels.
STC_TILE_FINAL_ODB := $(STC_TILE_RESULTS)/6_final.odb
# The top's last database is the fourth round of the routed ECO
# (flow/stc_core/eco_last.tcl).
STC_CORE_FINAL_ODB := $(STC_CORE_ECO_RESULTS)/6_final.odb
CHECKS_CELLS_FINAL = timeout 900 $(CHECKS_OPENROAD) scripts/check_cells.tcl
CHECKS_SCAN_CORE = scripts/check_scan.py stc_core --odb $(STC_CORE_FINAL_ODB) --block-odb $(STC_TILE_FINAL_ODB)

.PHONY: check-floorplan-tile-routed check-floorplan-core-routed check-cells-routed check-scan-core

check-floorplan-tile-routed: stc_tile-final ci-dirs
	ROUTED=1 $(call floorplan_check,stc_tile,$(STC_TILE_FINAL_ODB)) > build/ci/stc_tile-floorplan-routed.log 2>&1 \
	  || { cat build/ci/stc_tile-floorplan-routed.log; exit 1; }
	tail -n 6 build/ci/stc_tile-floorplan-routed.log
	ROUTED=1 SPOIL=1 $(call floorplan_check,stc_tile,$(STC_TILE_FINAL_ODB)) > build/ci/stc_tile-floorplan-routed-spoiled.log 2>&1; \
	  grep -q "^miss: routed utilization" build/ci/stc_tile-floorplan-routed-spoiled.log \
	  || { echo "the floorplan check missed a spoiled utilization"; cat build/ci/stc_tile-floorplan-routed-spoiled.log; exit 1; }

check-floorplan-core-routed: stc_core-eco ci-dirs
	$(call floorplan_check,stc_core,$(STC_CORE_FINAL_ODB)) > build/ci/stc_core-floorplan-routed.log 2>&1 \
	  || { cat build/ci/stc_core-floorplan-routed.log; exit 1; }
	tail -n 6 build/ci/stc_core-floorplan-routed.log
	SPOIL=1 $(call floorplan_check,stc_core,$(STC_CORE_FINAL_ODB)) > build/ci/stc_core-floorplan-routed-spoiled.log 2>&1; \
	  grep -q "^FLOORPLAN FAIL" build/ci/stc_core-floorplan-routed-spoiled.log \
	  || { echo "the floorplan check missed a turned tile"; cat build/ci/stc_core-floorplan-routed-spoiled.log; exit 1; }

check-cells-routed: stc_tile-final stc_core-eco
	$(call check_pair,cells-stc_tile-routed,LEVEL=stc_tile ODB=$(STC_TILE_FINAL_ODB) $(CHECKS_CELLS_FINAL),\
	  SPOIL=1 LEVEL=stc_tile ODB=$(STC_TILE_FINAL_ODB) $(CHECKS_CELLS_FINAL),^CHECK.FAIL.slvt_percent_stc_tile: ^CHECK.FAIL.ungated_flops_stc_tile:)
	$(call check_pair,cells-stc_core-routed,LEVEL=stc_core ODB=$(STC_CORE_FINAL_ODB) $(CHECKS_CELLS_FINAL),\
	  SPOIL=1 LEVEL=stc_core ODB=$(STC_CORE_FINAL_ODB) $(CHECKS_CELLS_FINAL),^CHECK.FAIL.slvt_percent_stc_core:)

check-scan-core: stc_tile-final stc_core-eco $(CHECKS_SCAN_INPUTS)
	$(call check_pair,scan-stc_core,$(CHECKS_SCAN_CORE),$(CHECKS_SCAN_CORE) --spoil,^CHECK.FAIL.scan_stc_core:.*never.arrives)

# SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on the tile and then
# on the top, which needs the tile's passing run, and then the project's own
# checks. It takes hours.
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-tile signoff-core
signoff-tile: stc_tile-final-views
	signoff run signoff/stc_tile.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/stc_tile-full

signoff-core: stc_core-eco signoff-tile
	signoff run signoff/stc_core.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/stc_core-full

# Every step runs even after a failure, and the target fails at the end if
# any step failed, so that a failing own check fails `make signoff` too.
signoff: ci-dirs
	@status=0; \
	$(MAKE) signoff-core || status=1; \
	$(MAKE) -k check-floorplan-tile-routed check-floorplan-core-routed check-cells-routed check-scan-core check-xprop || status=1; \
	$(MAKE) -k check-flat-timing check-ir-sum report-eco-moved || status=1; \
	$(MAKE) signoff-verdict || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a sign-off run or an own check failed (see above)"; fi; \
	exit $$status

# The verdict of each level's run.
.PHONY: signoff-verdict
signoff-verdict:
	@python3 -c 'import json, sys; \
	  verdicts = [json.load(open(f"$(SIGNOFF_OUT)/{level}-full/report.json"))["verdict"] for level in ("stc_tile", "stc_core")]; \
	  print("stc_tile", verdicts[0]); print("stc_core", verdicts[1]); \
	  sys.exit(0 if all(verdict == "PASS" for verdict in verdicts) else 1)'

include scripts/handoff.mk
