include = "signoff/stc_core.limits.toml"
design = "design.json"
patience = 4

# aclk is clk divided by two outside the core, rising with every second clk edge
related_clocks = [["clk", "aclk"]]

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

# HARDENED TILE
[[macro]]
name = "stc_tile"
lef = "build/stc_tile/views/stc_tile.lef"
gds = "build/stc_tile/results/asap7/stc_tile/base/6_final.gds"
lib = { slow = "build/stc_tile/views/stc_tile_slow.lib", fast = "build/stc_tile/views/stc_tile_fast.lib" }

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
