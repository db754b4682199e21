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
# One tile-to-tile hop of 833 ps, less 25 ps uncertainty, is split into about
# 560 ps in the sending tile, 50 ps of channel and 200 ps in the receiving tile.
# The controls come from registers of the top.
[[timing.port]]
name = "*"
input_ns = [0.025, 0.500]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "w_in_*"
input_ns = [0.025, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "a_in_*"
input_ns = [0.025, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "d_in_*"
input_ns = [0.025, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.025, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Shift runs at 10 ns, and the chains' ends see a fifth of it outside.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.025, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"
