include = "signoff/ccu_tile.limits.toml"
design = "designs/ccu_tile.json"

[files]
synth = "build/ccu_tile/synth.v"
odb = "build/ccu_tile/final.odb"
gds = "build/ccu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccu_tile/ccu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_tile/ccu_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the four chains by placement, after synthesis"

# The tile's own port budgets: the top's side of each boundary path gets
# 60% of the cycle (the derivation is in the tile's SDC).
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
