# Dazhou-STC build entry points

SHELL := /bin/bash
export PROJECT_ROOT := $(CURDIR)

.PHONY: all
all: stc_core-place

include flow/stc_tile/rules.mk
include flow/stc_core/rules.mk
include scripts/checks.mk

# FUNCTION
# The bench, its mutants, the design description and the locked limits of
# both levels.
FUNCTION_CHECKS ?= lock,design,bench,mutants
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

early-core: stc_core-synth
	signoff run signoff/stc_core.toml --early $(STC_CORE_RESULTS)/1_synth.v --out build/ci/stc_core-early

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
