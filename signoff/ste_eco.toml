include = ["signoff/ste_eco.limits.toml", "signoff/ste.limits.toml"]
design = "design.json"
patience = 4

# The base and the ECO are judged in other folders with -D build=FOLDER and -D eco=FOLDER.
[vars]
build = "build/ste"
eco = "build/ste_eco"

# The base's final netlist stands as the synthesized one, so that equiv proves the ECO netlist equal to the base.
[files]
synth = "$build/6_final.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# FROZEN BASE
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["bf_*"]
reason = "the ECO moves the 514 pass-through pins to the northern third of the west and east edges, in their order"

# Cells touched by the ECO against the base's standard cells, fill, taps and decap aside
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ste_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_eco_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
mode = "func"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "bus_rst_n"]
reason = "each domain's reset port passes a two-flop synchronizer and is applied synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "cfg_ack", "stat_req", "stat_ack"]
reason = "four-phase request and acknowledge of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["cfg_hold", "stat_hold"]
reason = "held data, loaded only when a request starts and sampled after the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ are treated alike, and no register has bits above 15 that can be written"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, transparent while the launching clock is low, one at each change of clock domain along a chain"

# PORTS
# Inputs are driven as by a mid-size buffer of the neighbouring block, and outputs see a short wire and a few gate inputs.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The scan ports keep the base budgets, because their pins and paths are those of the base.
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Shift mode has no functional budget, so scan ports and the held functional ports get 40% of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
