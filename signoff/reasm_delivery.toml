# reasm_delivery sign-off: the implementation's files, modes and exceptions
include = "signoff/reasm_delivery.limits.toml"
design = "designs/reasm_delivery.json"

[files]
synth = "build/reasm_delivery/synth/reasm_delivery.v"
def = "build/reasm_delivery/layout/final.def"
gds = "build/reasm_delivery/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reasm_delivery_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reasm_delivery_shift.sdc"]

# port budgets of the partition, counted from the mean clock arrival
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]                     # straight from the block port, whose budget is 0.556 ns
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# the slices around it in the bench
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode drives nothing inside the partition, whose flops need only scan_en"
