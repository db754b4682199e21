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
  tests/xprop/ICGx1_ASAP7_75t_L.sv tests/scan/tie_cells.sv

.PHONY: check-xprop check-scan-tile check-cells-tile

CHECKS_CELLS_TILE = LEVEL=stc_tile ODB=$(STC_TILE_RESULTS)/3_place.odb timeout 600 \
  $(CHECKS_OPENROAD) scripts/check_cells.tcl

check-xprop: scripts/check_xprop.sh $(CHECKS_XPROP_INPUTS)
	$(call check_pair,xprop,scripts/check_xprop.sh,scripts/check_xprop.sh --spoil,^CHECK.FAIL.xprop:.[0-9]+.of.[0-9]+.control.output.samples)

check-scan-tile: stc_tile-place $(CHECKS_SCAN_INPUTS)
	$(call check_pair,scan-stc_tile,scripts/check_scan.py stc_tile,scripts/check_scan.py stc_tile --spoil,^CHECK.FAIL.scan_stc_tile:.*never.arrives)

check-cells-tile: stc_tile-place scripts/check_cells.tcl
	$(call check_pair,cells-stc_tile,$(CHECKS_CELLS_TILE),SPOIL=1 $(CHECKS_CELLS_TILE),^CHECK.FAIL.slvt_percent_stc_tile: ^CHECK.FAIL.hold_area_percent_stc_tile: ^CHECK.FAIL.ungated_flops_stc_tile:)

# CROSS-LEVEL CHECKS
# Flat timing with the skew across both levels, and the static drop of both
# levels added per supply net, all from the sign-off runs of the tile and the
# top. They need the routed top, so ci leaves them out.
CROSS_TILE_RUN ?= build/signoff/stc_tile-full
CROSS_CORE_RUN ?= build/signoff/stc_core-full
CHECKS_STA := sta -threads 4 -no_init -no_splash -exit

# $(1) slow or fast, $(2) the sign-off corner of its parasitics
flat_timing = CORNER=$(1) \
  TILE_NETLIST=$(CROSS_TILE_RUN)/layout/final.v TILE_SPEF=$(CROSS_TILE_RUN)/parasitics/$(2).spef \
  CORE_NETLIST=$(CROSS_CORE_RUN)/layout/final.v CORE_SPEF=$(CROSS_CORE_RUN)/parasitics/$(2).spef \
  timeout 3600 $(CHECKS_STA) scripts/flat_timing.tcl

.PHONY: check-flat-timing check-flat-timing-slow check-flat-timing-fast check-ir-sum

# Each corner is a target of its own, so that a miss at SS does not keep the
# FF corner from running under make -k.
check-flat-timing: check-flat-timing-slow check-flat-timing-fast

check-flat-timing-slow: scripts/flat_timing.tcl scripts/level_skew.tcl scripts/ground_spef.py
	$(call check_pair,flat-timing-slow,$(call flat_timing,slow,SS),SPOIL="spef clock" $(call flat_timing,slow,SS),^CHECK.FAIL.parasitics_slow: ^CHECK.FAIL.level_skew_ns_slow: ^CHECK.FAIL.tile_tile_setup_ns_slow:)

check-flat-timing-fast: scripts/flat_timing.tcl scripts/level_skew.tcl scripts/ground_spef.py
	$(call check_pair,flat-timing-fast,$(call flat_timing,fast,FF),SPOIL=clock $(call flat_timing,fast,FF),^CHECK.FAIL.neighbour_skew_ns_fast: ^CHECK.FAIL.level_skew_ns_fast: ^CHECK.FAIL.tile_tile_hold_ns_fast:)

check-ir-sum: scripts/ir_sum.py
	$(call check_pair,ir-sum,scripts/ir_sum.py --tile $(CROSS_TILE_RUN)/report.json --core $(CROSS_CORE_RUN)/report.json,scripts/ir_sum.py --tile $(CROSS_TILE_RUN)/report.json --core $(CROSS_CORE_RUN)/report.json --spoil $(CHECKS_WORK)/ir-sum-spoiled,^CHECK.FAIL.ir_sum_VDD:)

# LAYOUT PICTURES
# make picture LEVEL=stc_core STAGE=6_final NAME=stc_core-04-route writes
# runs/pictures/NAME.png from that stage's database (of the flow variant
# VARIANT, base unless given), one colour per group of
# instances (the first pattern that matches wins) and the tiles as blocks.
PICTURE_GROUPS_stc_core := u_operand_skew.g_row* u_operand_skew.g_column* u_prune* u_sequencer* \
  u_axi_slave* u_event_counters* u_result_stage* hold*
PICTURE_GROUPS_stc_tile := *select_multiply* *g_tree_row* *g_accumulator* *drain_lane* *a_out_data* *w_out_data* hold*
# GROUPS=clock draws the top's clock: the H-tree and band chains with their
# nets (white), the delay buffers, the band and aclk trees and the routed
# ECO's delay and split buffers.
PICTURE_GROUPS_clock := htree_* clk_*_delay* aclk_delay* clock_balance* eco_clock_* clkbuf* hold*
PICTURE_NETS_clock := htree_*_clk

.PHONY: picture
picture: scripts/layout_picture.tcl scripts/layout_picture.py
	@test -n "$(LEVEL)" -a -n "$(STAGE)" -a -n "$(NAME)" || { echo "picture needs LEVEL, STAGE and NAME"; exit 1; }
	@mkdir -p $(CHECKS_WORK)
	ODB=build/$(LEVEL)/results/asap7/$(LEVEL)/$(or $(VARIANT),base)/$(STAGE).odb BOXES=$(CHECKS_WORK)/$(NAME).boxes \
	  PICTURE_GROUPS="$(PICTURE_GROUPS_$(or $(GROUPS),$(LEVEL)))" PICTURE_NETS="$(PICTURE_NETS_$(GROUPS))" \
	  $(CHECKS_OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(CHECKS_WORK)/$(NAME).boxes runs/pictures/$(NAME).png 900
