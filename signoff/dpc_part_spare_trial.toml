include = ["signoff/dpc_part.limits.toml", "signoff/dpc_part.sources.toml"]
design = "designs/dpc_part.json"

# SPARE TRIAL
# The layout of make spare-trial-dpc_part, judged against the released one. An included file cannot set [files]
# again, so the settings of signoff/dpc_part.toml that the trial's checks read are repeated here.
[files]
synth = "build/synth/dpc_part/dpc_part.v"
def = "build/spare_trial/dpc_part/final.def"
gds = "build/spare_trial/dpc_part/final.gds"

[frozen]
start = "build/dpc_part/final.def"
keep = ["base_layers", "placement", "clock_tree", "logic", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only change: the two inverters of one spare group are wired in series into a configuration register's data input, which is a buffer, so every cell and fill cell keeps its place, the clock tree and the register's function stay and only the wiring of the touched nets differs"

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# POWER
[power]
from_ns = "virus_window_from_ns"
to_ns = "virus_window_to_ns"

[[mode]]
name = "func"
sdc = ["sdc/dpc_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/dpc_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["sdc/dpc_part.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# PORT BUDGETS
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["rb_req"]
modes = ["func", "bist"]
output_ns = [0.0, 0.926]

[[timing.port]]
name = ["rsp_*", "rb_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.776]

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.876]
output_ns = [0.0, 0.876]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after a first placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fill_tag[10]", "fill_tag[11]", "fill_tag[12]"]
reason = "the staged priority has no reader: a rollback word takes the invalidate's priority, so the fill's priority bits are not stored"
