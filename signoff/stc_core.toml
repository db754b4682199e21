include = "signoff/stc_core.limits.toml"
design = "design.json"
patience = 4

# aclk is clk divided by two outside the core, rising with every second clk edge
related_clocks = [["clk", "aclk"]]

# The routed tile's views; CI's early run reads the placed tile's.
[vars]
tile_views = "final_views"

[files]
synth = "build/stc_core/results/asap7/stc_core/base/1_synth.v"
odb = "build/stc_core/results/asap7/stc_core/base/6_final.odb"
gds = "build/stc_core/results/asap7/stc_core/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/stc_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_core/shift.sdc"]

# PORT BUDGETS IN SHIFT AND OF THE SCAN PORTS
# In func the chain ends get the operand budget of the west and east edges.
# Shift runs at 10 ns, and the chains' ends see half of it outside.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "prune_in_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "prune_out_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# test_mode stays free in shift, so it is timed like a scan input there.
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# HARDENED TILE
[[macro]]
name = "stc_tile"
lef = "build/stc_tile/$tile_views/stc_tile.lef"
gds = "build/stc_tile/results/asap7/stc_tile/base/6_final.gds"
lib = { slow = "build/stc_tile/$tile_views/stc_tile_slow.lib", typical = "build/stc_tile/$tile_views/stc_tile_typical.lib", fast = "build/stc_tile/$tile_views/stc_tile_fast.lib" }

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top's own chains are inserted by the flow after synthesis"
