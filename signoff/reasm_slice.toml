# reasm_slice sign-off: the implementation's files, modes and exceptions
include = "signoff/reasm_slice.limits.toml"
design = "designs/reasm_slice.json"

[files]
synth = "build/reasm_slice/synth/reasm_slice.v"
def = "build/reasm_slice/layout/final.def"
gds = "build/reasm_slice/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reasm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reasm_slice_shift.sdc"]

# port budgets of the partition, counted from the mean clock arrival
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]                     # used in the grant cycle to move tail and address the macros
name = ["rd_grant"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]                     # the shared beat for the slice beyond, 178 ps after the beat's pins
name = ["beat_through*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.8]

[[timing.port]]                     # the shared beat's repeats, as in func
name = ["beat_through*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode drives nothing inside the partition, whose flops need only scan_en"
