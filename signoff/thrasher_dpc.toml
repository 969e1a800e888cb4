include = "signoff/thrasher_dpc.limits.toml"
design = "designs/thrasher_dpc.json"

[files]
synth = "build/synth/thrasher_dpc/thrasher_dpc.v"
def = "build/thrasher_dpc/final.def"
gds = "build/thrasher_dpc/final.gds"

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "dpc_part"
lef = "build/dpc_part/views/dpc_part.lef"
gds = "build/dpc_part/final.gds"
lib = { slow = "build/dpc_part/views/dpc_part_SS.lib", typical = "build/dpc_part/views/dpc_part_TT.lib", fast = "build/dpc_part/views/dpc_part_FF.lib" }

[[mode]]
name = "func"
sdc = ["sdc/thrasher_dpc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/thrasher_dpc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["sdc/thrasher_dpc.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# PORT BUDGETS
# The scan ports are static outside shift; they keep the shift budget in the other modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after a first placement"
