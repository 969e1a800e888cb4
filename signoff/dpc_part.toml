include = ["signoff/dpc_part.limits.toml", "signoff/dpc_part.sources.toml", "signoff/dpc_part.ports.toml"]
design = "designs/dpc_part.json"

[files]
synth = "build/synth/dpc_part/dpc_part.v"
def = "build/dpc_part/final.def"
gds = "build/dpc_part/final.gds"

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# POWER
# The virus's power is taken over the bench's activity window (the plan, Power virus): the block staged full, two
# fills and two polls a cycle and back-to-back invalidates. Before the window the block is being staged, after it it
# is drained, and neither is the worst case.
[power]
from_ns = "virus_window_from_ns"
to_ns = "virus_window_to_ns"

[[mode]]
name = "func"
sdc = ["sdc/dpc_part.sdc"]
vars = { SIGNOFF_MODE = "func", DPC_GRADE = "900m" }

[[mode]]
name = "shift"
sdc = ["sdc/dpc_part.sdc"]
vars = { SIGNOFF_MODE = "shift", DPC_GRADE = "900m" }

[[mode]]
name = "bist"
sdc = ["sdc/dpc_part.sdc"]
vars = { SIGNOFF_MODE = "bist", DPC_GRADE = "900m" }

# PORT BUDGETS
# Every partition port is register to register through a strip run at the top. The split of each path between the levels
# is the grade table's (sdc/grades.tcl); signoff/dpc_part.ports.toml is written from it.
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

# HAND-OFF VIEWS
# The abstract and the slow and fast timing views that chip integration takes are committed in views/dpc_part/ (make
# views-commit) and must equal the ones built from this layout.
[[rebuilt]]
committed = "views/dpc_part/dpc_part.lef"
built = "build/dpc_part/views/dpc_part.lef"

[[rebuilt]]
committed = "views/dpc_part/dpc_part_SS.lib"
built = "build/dpc_part/views/dpc_part_SS.lib"

[[rebuilt]]
committed = "views/dpc_part/dpc_part_FF.lib"
built = "build/dpc_part/views/dpc_part_FF.lib"
