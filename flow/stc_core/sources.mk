# The top's own RTL, the pruning unit's by its prefix. The tiles enter as
# hardened views, so their RTL is not read here.
STC_CORE_VERILOG_FILES = rtl/stc_pkg.sv \
                         rtl/stc_reset_sync.sv \
                         rtl/stc_axi_slave.sv \
                         rtl/stc_sequencer.sv \
                         rtl/stc_event_counters.sv \
                         rtl/stc_operand_skew.sv \
                         rtl/stc_fp32_convert.sv \
                         rtl/stc_result_stage.sv \
                         $(sort $(wildcard rtl/stc_prune*.sv)) \
                         rtl/stc_core.sv

# VIEWS OF THE TILE
# Written from the routed tile, one corner in each session.
STC_CORE_TILE_VIEWS = build/stc_tile/final_views
STC_CORE_TILE_LEF = $(STC_CORE_TILE_VIEWS)/stc_tile.lef
STC_CORE_TILE_SLOW_LIB = $(STC_CORE_TILE_VIEWS)/stc_tile_slow.lib
STC_CORE_TILE_FAST_LIB = $(STC_CORE_TILE_VIEWS)/stc_tile_fast.lib
STC_CORE_TILE_GDS = build/stc_tile/results/asap7/stc_tile/base/6_final.gds
