include = "signoff/stc_tile.limits.toml"
design = "designs/stc_tile.json"

[files]
synth = "build/stc_tile/results/asap7/stc_tile/base/1_2_yosys.v"
odb = "build/stc_tile/results/asap7/stc_tile/base/6_final.odb"
gds = "build/stc_tile/results/asap7/stc_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/stc_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_tile/shift.sdc"]

# PORT BUDGETS
# A tile-to-tile hop of 833 ps, less 25 ps uncertainty, is split into 498 ps
# in the sending tile, 50 ps of channel and 258 ps in the receiving tile, and
# at 10 ns into 4,875 ps at each end. Every output holds until 40 ps after the
# edge, which the receiver's 25 ps minimum assumes. The controls come from
# registers of the top.
[[timing.port]]
name = "*"
input_ns = [0.025, 0.500]
output_ns = [-0.040, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "w_in_*"
modes = ["func"]
input_ns = [0.025, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "a_in_*"
modes = ["func"]
input_ns = [0.025, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "d_in_*"
modes = ["func"]
input_ns = [0.025, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.025, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "w_in_*"
modes = ["shift"]
input_ns = [0.025, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "a_in_*"
modes = ["shift"]
input_ns = [0.025, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "d_in_*"
modes = ["shift"]
input_ns = [0.025, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.025, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "w_out_*"
modes = ["shift"]
output_ns = [-0.040, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "a_out_*"
modes = ["shift"]
output_ns = [-0.040, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "d_out_*"
modes = ["shift"]
output_ns = [-0.040, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.040, 5.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# POWER SOURCES
# The tile is fed where the top's via stacks land on its M6 straps, at most
# 20 um apart along each strap, so its drop includes the strap between stacks.
# The points are written by scripts/tile_power_sources.tcl from the routed tile.
[power]
sources.VDD = [
  ["M6", 6.72, 67.033],
  ["M6", 26.72, 67.033],
  ["M6", 46.72, 67.033],
  ["M6", 66.72, 67.033],
  ["M6", 6.72, 61.633],
  ["M6", 26.72, 61.633],
  ["M6", 46.72, 61.633],
  ["M6", 66.72, 61.633],
  ["M6", 6.72, 56.233],
  ["M6", 26.72, 56.233],
  ["M6", 46.72, 56.233],
  ["M6", 66.72, 56.233],
  ["M6", 6.72, 50.833],
  ["M6", 26.72, 50.833],
  ["M6", 46.72, 50.833],
  ["M6", 66.72, 50.833],
  ["M6", 6.72, 45.433],
  ["M6", 26.72, 45.433],
  ["M6", 46.72, 45.433],
  ["M6", 66.72, 45.433],
  ["M6", 6.72, 40.033],
  ["M6", 26.72, 40.033],
  ["M6", 46.72, 40.033],
  ["M6", 66.72, 40.033],
  ["M6", 6.72, 34.633],
  ["M6", 26.72, 34.633],
  ["M6", 46.72, 34.633],
  ["M6", 66.72, 34.633],
  ["M6", 6.72, 29.233],
  ["M6", 26.72, 29.233],
  ["M6", 46.72, 29.233],
  ["M6", 66.72, 29.233],
  ["M6", 6.72, 23.833],
  ["M6", 26.72, 23.833],
  ["M6", 46.72, 23.833],
  ["M6", 66.72, 23.833],
  ["M6", 6.72, 18.433],
  ["M6", 26.72, 18.433],
  ["M6", 46.72, 18.433],
  ["M6", 66.72, 18.433],
  ["M6", 6.72, 13.033],
  ["M6", 26.72, 13.033],
  ["M6", 46.72, 13.033],
  ["M6", 66.72, 13.033],
  ["M6", 6.72, 7.633],
  ["M6", 26.72, 7.633],
  ["M6", 46.72, 7.633],
  ["M6", 66.72, 7.633],
  ["M6", 6.72, 2.233],
  ["M6", 26.72, 2.233],
  ["M6", 46.72, 2.233],
  ["M6", 66.72, 2.233]
]
sources.VSS = [
  ["M6", 6.72, 66.393],
  ["M6", 26.72, 66.393],
  ["M6", 46.72, 66.393],
  ["M6", 66.72, 66.393],
  ["M6", 6.72, 60.993],
  ["M6", 26.72, 60.993],
  ["M6", 46.72, 60.993],
  ["M6", 66.72, 60.993],
  ["M6", 6.72, 55.593],
  ["M6", 26.72, 55.593],
  ["M6", 46.72, 55.593],
  ["M6", 66.72, 55.593],
  ["M6", 6.72, 50.193],
  ["M6", 26.72, 50.193],
  ["M6", 46.72, 50.193],
  ["M6", 66.72, 50.193],
  ["M6", 6.72, 44.793],
  ["M6", 26.72, 44.793],
  ["M6", 46.72, 44.793],
  ["M6", 66.72, 44.793],
  ["M6", 6.72, 39.393],
  ["M6", 26.72, 39.393],
  ["M6", 46.72, 39.393],
  ["M6", 66.72, 39.393],
  ["M6", 6.72, 33.993],
  ["M6", 26.72, 33.993],
  ["M6", 46.72, 33.993],
  ["M6", 66.72, 33.993],
  ["M6", 6.72, 28.593],
  ["M6", 26.72, 28.593],
  ["M6", 46.72, 28.593],
  ["M6", 66.72, 28.593],
  ["M6", 6.72, 23.193],
  ["M6", 26.72, 23.193],
  ["M6", 46.72, 23.193],
  ["M6", 66.72, 23.193],
  ["M6", 6.72, 17.793],
  ["M6", 26.72, 17.793],
  ["M6", 46.72, 17.793],
  ["M6", 66.72, 17.793],
  ["M6", 6.72, 12.393],
  ["M6", 26.72, 12.393],
  ["M6", 46.72, 12.393],
  ["M6", 66.72, 12.393],
  ["M6", 6.72, 6.993],
  ["M6", 26.72, 6.993],
  ["M6", 46.72, 6.993],
  ["M6", 66.72, 6.993],
  ["M6", 6.72, 1.593],
  ["M6", 26.72, 1.593],
  ["M6", 46.72, 1.593],
  ["M6", 66.72, 1.593]
]

