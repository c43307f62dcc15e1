# reasm_engine sign-off: the implementation's files, modes, hardened blocks and crossings
include = "signoff/reasm_engine.limits.toml"
design = "designs/reasm_engine.json"

[files]
synth = "build/reasm_engine/synth/reasm_engine.v"
def = "build/reasm_engine/layout/final.def"
gds = "build/reasm_engine/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reasm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reasm_engine_shift.sdc"]

# hardened blocks, with the views that their own layout writes
[[macro]]
name = "reasm_slice"
lef = "build/reasm_slice/views/reasm_slice.lef"
gds = "build/reasm_slice/views/reasm_slice.gds"
lib = { slow = "build/reasm_slice/views/reasm_slice_ss.lib", typical = "build/reasm_slice/views/reasm_slice_tt.lib", fast = "build/reasm_slice/views/reasm_slice_ff.lib" }

[[macro]]
name = "reasm_delivery"
lef = "build/reasm_delivery/views/reasm_delivery.lef"
gds = "build/reasm_delivery/views/reasm_delivery.gds"
lib = { slow = "build/reasm_delivery/views/reasm_delivery_ss.lib", typical = "build/reasm_delivery/views/reasm_delivery_tt.lib", fast = "build/reasm_delivery/views/reasm_delivery_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the port and synchronized in the core domain before distribution"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asserted asynchronously at the port and synchronized in the AHB domain"

# clock-domain crossings between core_clk and hclk, one entry for each synchronizer and its held data
