# PROJECT CHECKS
# Each check runs on its real input and then on a spoiled copy, where it must
# print the expected CHECK FAIL line.
CHECKS_WORK := build/checks
CHECKS_OPENROAD := openroad -threads 4 -exit -no_init -no_splash

# $(1) log name, $(2) command, $(3) spoiled command, $(4) patterns (dots for
# spaces) that the spoiled run must all print
define check_pair
	@mkdir -p $(CHECKS_WORK)
	@$(2) > $(CHECKS_WORK)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|CHECK|miss)' $(CHECKS_WORK)/$(1).log; \
	  [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(CHECKS_WORK)/$(1).log && ! grep -q '^CHECK FAIL' $(CHECKS_WORK)/$(1).log \
	  || { tail -n 20 $(CHECKS_WORK)/$(1).log; exit 1; }
	@$(3) > $(CHECKS_WORK)/$(1)-spoiled.log 2>&1; status=$$?; \
	  [ $$status -ne 0 ] || { echo "$(1): the check passed a spoiled input"; cat $(CHECKS_WORK)/$(1)-spoiled.log; exit 1; }; \
	  for pattern in $(foreach pattern,$(4),'$(pattern)'); do \
	    grep -Eq "$$pattern" $(CHECKS_WORK)/$(1)-spoiled.log \
	    || { echo "$(1): the spoiled run did not print $$pattern"; cat $(CHECKS_WORK)/$(1)-spoiled.log; exit 1; }; \
	  done; \
	  grep '^CHECK FAIL' $(CHECKS_WORK)/$(1)-spoiled.log | sed 's/^/self-test, as expected: /'
endef

CHECKS_XPROP_INPUTS := $(wildcard rtl/*.sv) tests/xprop/stc_xprop_tb.sv tests/xprop/ICGx1_ASAP7_75t_L.sv
CHECKS_SCAN_INPUTS := scripts/check_scan.py scripts/check_scan.tcl tests/scan/stc_scan_tb.sv \
  tests/xprop/ICGx1_ASAP7_75t_L.sv

.PHONY: check-xprop check-scan-tile check-cells-tile

CHECKS_CELLS_TILE = LEVEL=stc_tile ODB=$(STC_TILE_RESULTS)/3_place.odb timeout 600 \
  $(CHECKS_OPENROAD) scripts/check_cells.tcl

check-xprop: scripts/check_xprop.sh $(CHECKS_XPROP_INPUTS)
	$(call check_pair,xprop,scripts/check_xprop.sh,scripts/check_xprop.sh --spoil,^CHECK.FAIL.xprop:.[0-9]+.of.[0-9]+.control.output.samples)

check-scan-tile: stc_tile-place $(CHECKS_SCAN_INPUTS)
	$(call check_pair,scan-stc_tile,scripts/check_scan.py stc_tile,scripts/check_scan.py stc_tile --spoil,^CHECK.FAIL.scan_stc_tile:.*never.arrives)

check-cells-tile: stc_tile-place scripts/check_cells.tcl
	$(call check_pair,cells-stc_tile,$(CHECKS_CELLS_TILE),SPOIL=1 $(CHECKS_CELLS_TILE),^CHECK.FAIL.slvt_percent_stc_tile: ^CHECK.FAIL.hold_area_percent_stc_tile:)
