include = ["signoff/thrasher_dpc.limits.toml", "signoff/thrasher_dpc.sources.toml"]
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
vars = { SIGNOFF_MODE = "func", DPC_GRADE = "900m" }

[[mode]]
name = "shift"
sdc = ["sdc/thrasher_dpc.sdc"]
vars = { SIGNOFF_MODE = "shift", DPC_GRADE = "900m" }

[[mode]]
name = "bist"
sdc = ["sdc/thrasher_dpc.sdc"]
vars = { SIGNOFF_MODE = "bist", DPC_GRADE = "900m" }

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

# HAND-OFF VIEWS
# The abstract and the slow and fast timing views that chip integration takes are committed in views/thrasher_dpc/ (make
# views-commit) and must equal the ones built from this layout.
[[rebuilt]]
committed = "views/thrasher_dpc/thrasher_dpc.lef"
built = "build/thrasher_dpc/views/thrasher_dpc.lef"

[[rebuilt]]
committed = "views/thrasher_dpc/thrasher_dpc_SS.lib"
built = "build/thrasher_dpc/views/thrasher_dpc_SS.lib"

[[rebuilt]]
committed = "views/thrasher_dpc/thrasher_dpc_FF.lib"
built = "build/thrasher_dpc/views/thrasher_dpc_FF.lib"

# FAULTS
# Each patch breaks the idle bit of BIST_STATUS in one way; the bench's idle run and its status reads in the
# other runs must fail on every one.
[[fault]]
name = "idle_stuck_low"
patch = "tests/cases/idle_faults/idle_stuck_low.patch"
fails = "bench"

[[fault]]
name = "idle_stuck_high"
patch = "tests/cases/idle_faults/idle_stuck_high.patch"
fails = "bench"

[[fault]]
name = "idle_inverted"
patch = "tests/cases/idle_faults/idle_inverted.patch"
fails = "bench"

[[fault]]
name = "idle_status_only"
patch = "tests/cases/idle_faults/idle_status_only.patch"
fails = "bench"

[[fault]]
name = "idle_ctrl_only"
patch = "tests/cases/idle_faults/idle_ctrl_only.patch"
fails = "bench"

[[fault]]
name = "idle_on_fail"
patch = "tests/cases/idle_faults/idle_on_fail.patch"
fails = "bench"

[[fault]]
name = "idle_unregistered"
patch = "tests/cases/idle_faults/idle_unregistered.patch"
fails = "bench"

[[fault]]
name = "idle_late"
patch = "tests/cases/idle_faults/idle_late.patch"
fails = "bench"

[[fault]]
name = "idle_from_hold"
patch = "tests/cases/idle_faults/idle_from_hold.patch"
fails = "bench"
