# reasm_slice sign-off of the ECO revision: hold uncertainty 10 ps, data transition 65 ps, on the base layout

# The revision's clock entries are read first, so that they bind ahead of the locked 5 ps, since the
# first entry that matches a clock binds. An SDC with 5 ps still passed the sdc check in this order
# (signoff/pending), so the 10 ps rests on the revision's constraints, which make eco-sdc-check holds.
include = ["signoff/reasm_slice_eco.clocks.toml", "signoff/reasm_slice.limits.toml"]
design = "designs/reasm_slice.json"

# root holds every level's build, revision names the folder of the layout that is judged (eco, or
# layout for the base timed by the revision's constraints), and constraints the folder of the SDC files
[vars]
root = "build"
revision = "eco"
constraints = "constraints"

[files]
synth = "$root/reasm_slice/synth/reasm_slice.v"
def = "$root/reasm_slice/$revision/final.def"
gds = "$root/reasm_slice/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/reasm_slice_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/reasm_slice_eco_shift.sdc"]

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

# The ECO starts from the signed-off base layout, whose tree, pins and outline stay as they are. The
# placement item would name a moved macro only among every cell that legalization shifted, so it is
# left out here, and scripts/eco_changes.py (make eco-changes-LEVEL) fails on a moved macro instead.
[frozen]
start = "$root/reasm_slice/layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of the base's instances added, resized, swapped or moved, over the base's placed cells
# (the ECO's, less those added, plus those removed). The frozen check counts a Vt swap as a resize,
# a flip as a move, and a cell that is both resized and moved twice, and leaves fill out. The count
# of placed cells comes from the placement check, which must run with this one.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
