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
# byte 71 of each slice's read and the scan mode
names = ["rd_data[568]", "rd_data[569]", "rd_data[570]", "rd_data[571]", "rd_data[572]", "rd_data[573]", "rd_data[574]", "rd_data[575]", "rd_data[1144]", "rd_data[1145]", "rd_data[1146]", "rd_data[1147]", "rd_data[1148]", "rd_data[1149]", "rd_data[1150]", "rd_data[1151]", "rd_data[1720]", "rd_data[1721]", "rd_data[1722]", "rd_data[1723]", "rd_data[1724]", "rd_data[1725]", "rd_data[1726]", "rd_data[1727]", "rd_data[2296]", "rd_data[2297]", "rd_data[2298]", "rd_data[2299]", "rd_data[2300]", "rd_data[2301]", "rd_data[2302]", "rd_data[2303]", "scan_mode"]
reason = "The realigner shifts a read by at most seven bytes, so the last byte of the 72 read is never used; scan_mode drives nothing inside the partition, whose flops need only scan_en"
