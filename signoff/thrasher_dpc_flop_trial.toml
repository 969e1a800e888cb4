include = ["signoff/thrasher_dpc.limits.toml", "signoff/thrasher_dpc.sources.toml"]
design = "designs/thrasher_dpc.json"

# SPARE FLOP TRIAL
# The layout of make spare-flop-trial, judged against the patched top that it starts from. An included file cannot
# set [files] again, so the settings of signoff/thrasher_dpc.toml that the trial's checks read are repeated here.
# The trial's folder is a variable, so that a run can name its own (-D trial=FOLDER).
[vars]
trial = "build/spare_flop_trial"

[files]
synth = "build/synth/thrasher_dpc/thrasher_dpc.v"
def = "$trial/final.def"
gds = "$trial/final.gds"

# The clock tree is left out of keep, since the spare flop is a new sink of one leaf net, and make spare-flop-tree
# holds the tree's cells, places and every other sink list to the start. The layers named are the ones kept: the three
# rerouted nets change M1 to M4 and V1 to V3 (M1 in the ends of their VIA12 cuts alone).
[frozen]
start = "build/thrasher_dpc/final.def"
keep = ["base_layers", "placement", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change: one spare flop's clock and data inputs move from its group's tie net to the nearest clock leaf net and to a register output on that leaf. Every cell, partition and fill cell keeps its place, and only the wiring of the leaf, the data net and the tie net differs, on M1 to M4 and V1 to V3, which leaves every layer from V4 up as it was"

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "dpc_part"
lef = "build/dpc_part/views/dpc_part.lef"
gds = "build/dpc_part/final.gds"
lib = { slow = "build/dpc_part/views/dpc_part_SS.lib", typical = "build/dpc_part/views/dpc_part_TT.lib", fast = "build/dpc_part/views/dpc_part_FF.lib" }

# POWER
# The partition's timing views carry no power, so each copy would draw nothing from the top's grid. Each
# counts at the virus power of the partition's own sign-off, rounded up (7.418 mW in run 49, on the layout that
# release 1.4 keeps unchanged), so that the top's drop includes the current that passes through its grid to the
# copies' via stacks. Both levels take the virus's window alone.
[power]
macro_mw = { dpc_part = 7.42 }
from_ns = "virus_window_from_ns"
to_ns = "virus_window_to_ns"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits select nothing"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_core_regs.ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.local_rst_n", "u_reset.local_rst_n"]
reason = "each domain's reset is synchronized into the other to clear that side of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_wdata", "u_apb_regs.req_write"]
reason = "held in apb_clk flops from before the request rises until the acknowledge is seen; the core reads them only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata", "u_core_regs.ack_err"]
reason = "held in core_clk flops from before the acknowledge rises until the request falls; the APB side takes them only with the synchronized acknowledge"
