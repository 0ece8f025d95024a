kind = "block"
kit = "asap7"

# ECO BUDGETS
# signoff merges files named *.limits.toml ahead of the others, so these entries come before the base budgets of
# the locked limits and bind first. AHB-Lite keeps its 50% both ways.
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "bf_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
