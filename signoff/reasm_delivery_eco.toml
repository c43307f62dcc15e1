# reasm_delivery sign-off of the ECO revision: hold uncertainty 10 ps, data transition 65 ps, on the base layout

# The revision's clock entries are read first, so that they bind ahead of the locked 5 ps, since the
# first entry that matches a clock binds. An SDC with 5 ps still passed the sdc check in this order
# (signoff/pending), so the 10 ps rests on the revision's constraints, which make eco-sdc-check holds.
include = ["signoff/reasm_delivery_eco.clocks.toml", "signoff/reasm_delivery.limits.toml"]
design = "designs/reasm_delivery.json"

# root holds every level's build, revision names the folder of the layout that is judged (eco, or
# layout for the base timed by the revision's constraints), and constraints the folder of the SDC files
[vars]
root = "build"
revision = "eco"
constraints = "constraints"

[files]
synth = "$root/reasm_delivery/synth/reasm_delivery.v"
def = "$root/reasm_delivery/$revision/final.def"
gds = "$root/reasm_delivery/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/reasm_delivery_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/reasm_delivery_eco_shift.sdc"]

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

# The ECO starts from the signed-off base layout, whose tree, pins and outline stay as they are. The
# placement item would name a moved macro only among every cell that legalization shifted, so it is
# left out here, and scripts/eco_changes.py (make eco-changes-LEVEL) fails on a moved macro instead.
[frozen]
start = "$root/reasm_delivery/layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of the base's instances added, resized, swapped or moved, over the base's placed cells
# (the ECO's, less those added, plus those removed). The frozen check counts a Vt swap as a resize,
# a flip as a move, and a cell that is both resized and moved twice, and leaves fill out. The count
# of placed cells comes from the placement check, which must run with this one.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
