# reasm_engine sign-off of the ECO revision: hold uncertainty 10 ps, data transition 65 ps, on the base layout

# The revision's clock entries are read first, so that they bind ahead of the locked 5 ps, since the
# first entry that matches a clock binds. An SDC with 5 ps still passed the sdc check in this order
# (signoff/pending), so the 10 ps rests on the revision's constraints, which make eco-sdc-check holds.
include = ["signoff/reasm_engine_eco.clocks.toml", "signoff/reasm_engine.limits.toml"]
design = "designs/reasm_engine.json"

# root holds every level's build, revision names the folder of the layout that is judged (eco, or
# layout for the base timed by the revision's constraints), views the partitions' views in their own
# folders (eco/views, or views for the base's), and constraints the folder of the SDC files
[vars]
root = "build"
revision = "eco"
constraints = "constraints"
views = "eco/views"

[files]
synth = "$root/reasm_engine/synth/reasm_engine.v"
def = "$root/reasm_engine/$revision/final.def"
gds = "$root/reasm_engine/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/reasm_engine_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/reasm_engine_eco_shift.sdc"]

# hardened blocks, with the views that their own ECO writes
[[macro]]
name = "reasm_slice"
lef = "$root/reasm_slice/$views/reasm_slice.lef"
gds = "$root/reasm_slice/$revision/final.gds"
lib = { slow = "$root/reasm_slice/$views/reasm_slice_ss.lib", typical = "$root/reasm_slice/$views/reasm_slice_tt.lib", fast = "$root/reasm_slice/$views/reasm_slice_ff.lib" }

[[macro]]
name = "reasm_delivery"
lef = "$root/reasm_delivery/$views/reasm_delivery.lef"
gds = "$root/reasm_delivery/$revision/final.gds"
lib = { slow = "$root/reasm_delivery/$views/reasm_delivery_ss.lib", typical = "$root/reasm_delivery/$views/reasm_delivery_tt.lib", fast = "$root/reasm_delivery/$views/reasm_delivery_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY are both no transfer, and NONSEQ and SEQ both a transfer, so the slave reads only htrans[1]"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_pipe.u_sync.stage1"]
modes = ["func"]
reason = "asserted asynchronously at the port and synchronized in the core domain before distribution"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_reset_sync.stage1"]
modes = ["func"]
reason = "asserted asynchronously at the port and synchronized in the AHB domain"

# The resets stay asynchronous in scan shift, where the synchronizers are also links of their chains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_pipe.u_sync.stage1"]
modes = ["shift"]
reason = "asserted asynchronously at the port in test too, and synchronized in the core domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_reset_sync.stage1"]
modes = ["shift"]
reason = "asserted asynchronously at the port in test too, and synchronized in the AHB domain"

# request and acknowledge of the policy table and the counter snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.table_request"]
to = ["u_policy_table.u_request_sync.stage1"]
reason = "level request of a policy table transfer, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_policy_table.table_acknowledge"]
to = ["u_ahb.u_table_ack_sync.stage1"]
reason = "level acknowledge of a policy table transfer, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.snapshot_request"]
to = ["u_counters.u_request_sync.stage1"]
reason = "level request of a counter snapshot, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_acknowledge"]
to = ["u_ahb.u_snapshot_ack_sync.stage1"]
reason = "level acknowledge of a counter snapshot, held until the request falls"

# core status seen by the AHB registers
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_pipe.g_copy[6].copy"]
to = ["u_ahb.u_core_up_sync.stage1"]
reason = "core domain out of reset, a level that changes only at a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_policy_table.table_loaded"]
to = ["u_ahb.u_core_ready_sync.stage1"]
reason = "policy table loaded since the last core reset, a level"

# held data behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ahb.table_held"]
to = ["u_policy_table.policy_table"]
gated_by = ["u_policy_table.u_request_sync"]
reason = "held policy table, stable from before the request until the acknowledge; loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.snapshot_clear"]
to = ["u_counters.count_low", "u_counters.count_high", "u_counters.carry", "u_counters.flags"]
gated_by = ["u_counters.u_request_sync"]
reason = "clear bit held with the snapshot request; read only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_counts", "u_counters.snapshot_flags"]
to = ["u_ahb.ahb_hrdata"]
gated_by = ["u_ahb.u_snapshot_ack_sync"]
reason = "held snapshot, read over AHB only while snapshot_valid (set from the synchronized acknowledge) shows no snapshot under way"

# Static drop from the assumed bump array (Integration notes, Power)
[power]
mode = "func"
# generated by scripts/bump_points.py: 60 VDD, 50 VSS bumps at 43.2 um a rail over the 235.872 x 412.56 um die, each fed over its 15.0 um pad
sources.VDD = [["M9", 4.7, 1.3], ["M9", 4.7, 3.0], ["M9", 4.7, 4.7], ["M9", 4.7, 6.4], ["M9", 4.7, 8.1], ["M9", 10.1, 1.3], ["M9", 10.1, 3.0], ["M9", 10.1, 4.7], ["M9", 10.1, 6.4], ["M9", 10.1, 8.1], ["M9", 10.1, 9.8], ["M9", 15.5, 1.3], ["M9", 15.5, 3.0], ["M9", 15.5, 4.7], ["M9", 15.5, 6.4], ["M9", 15.5, 8.1], ["M9", 4.7, 39.1], ["M9", 4.7, 40.8], ["M9", 4.7, 42.5], ["M9", 4.7, 44.2], ["M9", 4.7, 45.9], ["M9", 10.1, 37.4], ["M9", 10.1, 39.1], ["M9", 10.1, 40.8], ["M9", 10.1, 42.5], ["M9", 10.1, 44.2], ["M9", 10.1, 45.9], ["M9", 10.1, 47.6], ["M9", 15.5, 39.1], ["M9", 15.5, 40.8], ["M9", 15.5, 42.5], ["M9", 15.5, 44.2], ["M9", 15.5, 45.9], ["M9", 4.7, 82.3], ["M9", 4.7, 84.0], ["M9", 4.7, 85.7], ["M9", 4.7, 87.4], ["M9", 4.7, 89.1], ["M9", 10.1, 80.6], ["M9", 10.1, 82.3], ["M9", 10.1, 84.0], ["M9", 10.1, 85.7], ["M9", 10.1, 87.4], ["M9", 10.1, 89.1], ["M9", 10.1, 90.8], ["M9", 15.5, 82.3], ["M9", 15.5, 84.0], ["M9", 15.5, 85.7], ["M9", 15.5, 87.4], ["M9", 15.5, 89.1], ["M9", 4.7, 125.5], ["M9", 4.7, 127.2], ["M9", 4.7, 128.9], ["M9", 4.7, 130.6], ["M9", 4.7, 132.3], ["M9", 10.1, 123.8], ["M9", 10.1, 125.5], ["M9", 10.1, 127.2], ["M9", 10.1, 128.9], ["M9", 10.1, 130.6], ["M9", 10.1, 132.3], ["M9", 10.1, 134.0], ["M9", 15.5, 125.5], ["M9", 15.5, 127.2], ["M9", 15.5, 128.9], ["M9", 15.5, 130.6], ["M9", 15.5, 132.3], ["M9", 4.7, 168.7], ["M9", 4.7, 170.4], ["M9", 4.7, 172.1], ["M9", 4.7, 173.8], ["M9", 4.7, 175.5], ["M9", 10.1, 167.0], ["M9", 10.1, 168.7], ["M9", 10.1, 170.4], ["M9", 10.1, 172.1], ["M9", 10.1, 173.8], ["M9", 10.1, 175.5], ["M9", 10.1, 177.2], ["M9", 15.5, 168.7], ["M9", 15.5, 170.4], ["M9", 15.5, 172.1], ["M9", 15.5, 173.8], ["M9", 15.5, 175.5], ["M9", 4.7, 211.9], ["M9", 4.7, 213.6], ["M9", 4.7, 215.3], ["M9", 4.7, 217.0], ["M9", 4.7, 218.7], ["M9", 10.1, 210.2], ["M9", 10.1, 211.9], ["M9", 10.1, 213.6], ["M9", 10.1, 215.3], ["M9", 10.1, 217.0], ["M9", 10.1, 218.7], ["M9", 10.1, 220.4], ["M9", 15.5, 211.9], ["M9", 15.5, 213.6], ["M9", 15.5, 215.3], ["M9", 15.5, 217.0], ["M9", 15.5, 218.7], ["M9", 4.7, 255.1], ["M9", 4.7, 256.8], ["M9", 4.7, 258.5], ["M9", 4.7, 260.2], ["M9", 4.7, 261.9], ["M9", 10.1, 253.4], ["M9", 10.1, 255.1], ["M9", 10.1, 256.8], ["M9", 10.1, 258.5], ["M9", 10.1, 260.2], ["M9", 10.1, 261.9], ["M9", 10.1, 263.6], ["M9", 15.5, 255.1], ["M9", 15.5, 256.8], ["M9", 15.5, 258.5], ["M9", 15.5, 260.2], ["M9", 15.5, 261.9], ["M9", 4.7, 298.3], ["M9", 4.7, 300.0], ["M9", 4.7, 301.7], ["M9", 4.7, 303.4], ["M9", 4.7, 305.1], ["M9", 10.1, 296.6], ["M9", 10.1, 298.3], ["M9", 10.1, 300.0], ["M9", 10.1, 301.7], ["M9", 10.1, 303.4], ["M9", 10.1, 305.1], ["M9", 10.1, 306.8], ["M9", 15.5, 298.3], ["M9", 15.5, 300.0], ["M9", 15.5, 301.7], ["M9", 15.5, 303.4], ["M9", 15.5, 305.1], ["M9", 4.7, 341.5], ["M9", 4.7, 343.2], ["M9", 4.7, 344.9], ["M9", 4.7, 346.6], ["M9", 4.7, 348.3], ["M9", 10.1, 339.8], ["M9", 10.1, 341.5], ["M9", 10.1, 343.2], ["M9", 10.1, 344.9], ["M9", 10.1, 346.6], ["M9", 10.1, 348.3], ["M9", 10.1, 350.0], ["M9", 15.5, 341.5], ["M9", 15.5, 343.2], ["M9", 15.5, 344.9], ["M9", 15.5, 346.6], ["M9", 15.5, 348.3], ["M9", 4.7, 384.7], ["M9", 4.7, 386.4], ["M9", 4.7, 388.1], ["M9", 4.7, 389.8], ["M9", 4.7, 391.5], ["M9", 10.1, 383.0], ["M9", 10.1, 384.7], ["M9", 10.1, 386.4], ["M9", 10.1, 388.1], ["M9", 10.1, 389.8], ["M9", 10.1, 391.5], ["M9", 10.1, 393.2], ["M9", 15.5, 384.7], ["M9", 15.5, 386.4], ["M9", 15.5, 388.1], ["M9", 15.5, 389.8], ["M9", 15.5, 391.5], ["M9", 47.9, 1.3], ["M9", 47.9, 3.0], ["M9", 47.9, 4.7], ["M9", 47.9, 6.4], ["M9", 47.9, 8.1], ["M9", 53.3, 1.3], ["M9", 53.3, 3.0], ["M9", 53.3, 4.7], ["M9", 53.3, 6.4], ["M9", 53.3, 8.1], ["M9", 53.3, 9.8], ["M9", 58.7, 1.3], ["M9", 58.7, 3.0], ["M9", 58.7, 4.7], ["M9", 58.7, 6.4], ["M9", 58.7, 8.1], ["M9", 47.9, 39.1], ["M9", 47.9, 40.8], ["M9", 47.9, 42.5], ["M9", 47.9, 44.2], ["M9", 47.9, 45.9], ["M9", 53.3, 37.4], ["M9", 53.3, 39.1], ["M9", 53.3, 40.8], ["M9", 53.3, 42.5], ["M9", 53.3, 44.2], ["M9", 53.3, 45.9], ["M9", 53.3, 47.6], ["M9", 58.7, 39.1], ["M9", 58.7, 40.8], ["M9", 58.7, 42.5], ["M9", 58.7, 44.2], ["M9", 58.7, 45.9], ["M9", 47.9, 82.3], ["M9", 47.9, 84.0], ["M9", 47.9, 85.7], ["M9", 47.9, 87.4], ["M9", 47.9, 89.1], ["M9", 53.3, 80.6], ["M9", 53.3, 82.3], ["M9", 53.3, 84.0], ["M9", 53.3, 85.7], ["M9", 53.3, 87.4], ["M9", 53.3, 89.1], ["M9", 53.3, 90.8], ["M9", 58.7, 82.3], ["M9", 58.7, 84.0], ["M9", 58.7, 85.7], ["M9", 58.7, 87.4], ["M9", 58.7, 89.1], ["M9", 47.9, 125.5], ["M9", 47.9, 127.2], ["M9", 47.9, 128.9], ["M9", 47.9, 130.6], ["M9", 47.9, 132.3], ["M9", 53.3, 123.8], ["M9", 53.3, 125.5], ["M9", 53.3, 127.2], ["M9", 53.3, 128.9], ["M9", 53.3, 130.6], ["M9", 53.3, 132.3], ["M9", 53.3, 134.0], ["M9", 58.7, 125.5], ["M9", 58.7, 127.2], ["M9", 58.7, 128.9], ["M9", 58.7, 130.6], ["M9", 58.7, 132.3], ["M9", 47.9, 168.7], ["M9", 47.9, 170.4], ["M9", 47.9, 172.1], ["M9", 47.9, 173.8], ["M9", 47.9, 175.5], ["M9", 53.3, 167.0], ["M9", 53.3, 168.7], ["M9", 53.3, 170.4], ["M9", 53.3, 172.1], ["M9", 53.3, 173.8], ["M9", 53.3, 175.5], ["M9", 53.3, 177.2], ["M9", 58.7, 168.7], ["M9", 58.7, 170.4], ["M9", 58.7, 172.1], ["M9", 58.7, 173.8], ["M9", 58.7, 175.5], ["M9", 47.9, 211.9], ["M9", 47.9, 213.6], ["M9", 47.9, 215.3], ["M9", 47.9, 217.0], ["M9", 47.9, 218.7], ["M9", 53.3, 210.2], ["M9", 53.3, 211.9], ["M9", 53.3, 213.6], ["M9", 53.3, 215.3], ["M9", 53.3, 217.0], ["M9", 53.3, 218.7], ["M9", 53.3, 220.4], ["M9", 58.7, 211.9], ["M9", 58.7, 213.6], ["M9", 58.7, 215.3], ["M9", 58.7, 217.0], ["M9", 58.7, 218.7], ["M9", 47.9, 255.1], ["M9", 47.9, 256.8], ["M9", 47.9, 258.5], ["M9", 47.9, 260.2], ["M9", 47.9, 261.9], ["M9", 53.3, 253.4], ["M9", 53.3, 255.1], ["M9", 53.3, 256.8], ["M9", 53.3, 258.5], ["M9", 53.3, 260.2], ["M9", 53.3, 261.9], ["M9", 53.3, 263.6], ["M9", 58.7, 255.1], ["M9", 58.7, 256.8], ["M9", 58.7, 258.5], ["M9", 58.7, 260.2], ["M9", 58.7, 261.9], ["M9", 47.9, 298.3], ["M9", 47.9, 300.0], ["M9", 47.9, 301.7], ["M9", 47.9, 303.4], ["M9", 47.9, 305.1], ["M9", 53.3, 296.6], ["M9", 53.3, 298.3], ["M9", 53.3, 300.0], ["M9", 53.3, 301.7], ["M9", 53.3, 303.4], ["M9", 53.3, 305.1], ["M9", 53.3, 306.8], ["M9", 58.7, 298.3], ["M9", 58.7, 300.0], ["M9", 58.7, 301.7], ["M9", 58.7, 303.4], ["M9", 58.7, 305.1], ["M9", 47.9, 341.5], ["M9", 47.9, 343.2], ["M9", 47.9, 344.9], ["M9", 47.9, 346.6], ["M9", 47.9, 348.3], ["M9", 53.3, 339.8], ["M9", 53.3, 341.5], ["M9", 53.3, 343.2], ["M9", 53.3, 344.9], ["M9", 53.3, 346.6], ["M9", 53.3, 348.3], ["M9", 53.3, 350.0], ["M9", 58.7, 341.5], ["M9", 58.7, 343.2], ["M9", 58.7, 344.9], ["M9", 58.7, 346.6], ["M9", 58.7, 348.3], ["M9", 47.9, 384.7], ["M9", 47.9, 386.4], ["M9", 47.9, 388.1], ["M9", 47.9, 389.8], ["M9", 47.9, 391.5], ["M9", 53.3, 383.0], ["M9", 53.3, 384.7], ["M9", 53.3, 386.4], ["M9", 53.3, 388.1], ["M9", 53.3, 389.8], ["M9", 53.3, 391.5], ["M9", 53.3, 393.2], ["M9", 58.7, 384.7], ["M9", 58.7, 386.4], ["M9", 58.7, 388.1], ["M9", 58.7, 389.8], ["M9", 58.7, 391.5], ["M9", 91.1, 1.3], ["M9", 91.1, 3.0], ["M9", 91.1, 4.7], ["M9", 91.1, 6.4], ["M9", 91.1, 8.1], ["M9", 96.5, 1.3], ["M9", 96.5, 3.0], ["M9", 96.5, 4.7], ["M9", 96.5, 6.4], ["M9", 96.5, 8.1], ["M9", 96.5, 9.8], ["M9", 101.9, 1.3], ["M9", 101.9, 3.0], ["M9", 101.9, 4.7], ["M9", 101.9, 6.4], ["M9", 101.9, 8.1], ["M9", 91.1, 39.1], ["M9", 91.1, 40.8], ["M9", 91.1, 42.5], ["M9", 91.1, 44.2], ["M9", 91.1, 45.9], ["M9", 96.5, 37.4], ["M9", 96.5, 39.1], ["M9", 96.5, 40.8], ["M9", 96.5, 42.5], ["M9", 96.5, 44.2], ["M9", 96.5, 45.9], ["M9", 96.5, 47.6], ["M9", 101.9, 39.1], ["M9", 101.9, 40.8], ["M9", 101.9, 42.5], ["M9", 101.9, 44.2], ["M9", 101.9, 45.9], ["M9", 91.1, 82.3], ["M9", 91.1, 84.0], ["M9", 91.1, 85.7], ["M9", 91.1, 87.4], ["M9", 91.1, 89.1], ["M9", 96.5, 80.6], ["M9", 96.5, 82.3], ["M9", 96.5, 84.0], ["M9", 96.5, 85.7], ["M9", 96.5, 87.4], ["M9", 96.5, 89.1], ["M9", 96.5, 90.8], ["M9", 101.9, 82.3], ["M9", 101.9, 84.0], ["M9", 101.9, 85.7], ["M9", 101.9, 87.4], ["M9", 101.9, 89.1], ["M9", 91.1, 125.5], ["M9", 91.1, 127.2], ["M9", 91.1, 128.9], ["M9", 91.1, 130.6], ["M9", 91.1, 132.3], ["M9", 96.5, 123.8], ["M9", 96.5, 125.5], ["M9", 96.5, 127.2], ["M9", 96.5, 128.9], ["M9", 96.5, 130.6], ["M9", 96.5, 132.3], ["M9", 96.5, 134.0], ["M9", 101.9, 125.5], ["M9", 101.9, 127.2], ["M9", 101.9, 128.9], ["M9", 101.9, 130.6], ["M9", 101.9, 132.3], ["M9", 91.1, 168.7], ["M9", 91.1, 170.4], ["M9", 91.1, 172.1], ["M9", 91.1, 173.8], ["M9", 91.1, 175.5], ["M9", 96.5, 167.0], ["M9", 96.5, 168.7], ["M9", 96.5, 170.4], ["M9", 96.5, 172.1], ["M9", 96.5, 173.8], ["M9", 96.5, 175.5], ["M9", 96.5, 177.2], ["M9", 101.9, 168.7], ["M9", 101.9, 170.4], ["M9", 101.9, 172.1], ["M9", 101.9, 173.8], ["M9", 101.9, 175.5], ["M9", 91.1, 211.9], ["M9", 91.1, 213.6], ["M9", 91.1, 215.3], ["M9", 91.1, 217.0], ["M9", 91.1, 218.7], ["M9", 96.5, 210.2], ["M9", 96.5, 211.9], ["M9", 96.5, 213.6], ["M9", 96.5, 215.3], ["M9", 96.5, 217.0], ["M9", 96.5, 218.7], ["M9", 96.5, 220.4], ["M9", 101.9, 211.9], ["M9", 101.9, 213.6], ["M9", 101.9, 215.3], ["M9", 101.9, 217.0], ["M9", 101.9, 218.7], ["M9", 91.1, 255.1], ["M9", 91.1, 256.8], ["M9", 91.1, 258.5], ["M9", 91.1, 260.2], ["M9", 91.1, 261.9], ["M9", 96.5, 253.4], ["M9", 96.5, 255.1], ["M9", 96.5, 256.8], ["M9", 96.5, 258.5], ["M9", 96.5, 260.2], ["M9", 96.5, 261.9], ["M9", 96.5, 263.6], ["M9", 101.9, 255.1], ["M9", 101.9, 256.8], ["M9", 101.9, 258.5], ["M9", 101.9, 260.2], ["M9", 101.9, 261.9], ["M9", 91.1, 298.3], ["M9", 91.1, 300.0], ["M9", 91.1, 301.7], ["M9", 91.1, 303.4], ["M9", 91.1, 305.1], ["M9", 96.5, 296.6], ["M9", 96.5, 298.3], ["M9", 96.5, 300.0], ["M9", 96.5, 301.7], ["M9", 96.5, 303.4], ["M9", 96.5, 305.1], ["M9", 96.5, 306.8], ["M9", 101.9, 298.3], ["M9", 101.9, 300.0], ["M9", 101.9, 301.7], ["M9", 101.9, 303.4], ["M9", 101.9, 305.1], ["M9", 91.1, 341.5], ["M9", 91.1, 343.2], ["M9", 91.1, 344.9], ["M9", 91.1, 346.6], ["M9", 91.1, 348.3], ["M9", 96.5, 339.8], ["M9", 96.5, 341.5], ["M9", 96.5, 343.2], ["M9", 96.5, 344.9], ["M9", 96.5, 346.6], ["M9", 96.5, 348.3], ["M9", 96.5, 350.0], ["M9", 101.9, 341.5], ["M9", 101.9, 343.2], ["M9", 101.9, 344.9], ["M9", 101.9, 346.6], ["M9", 101.9, 348.3], ["M9", 91.1, 384.7], ["M9", 91.1, 386.4], ["M9", 91.1, 388.1], ["M9", 91.1, 389.8], ["M9", 91.1, 391.5], ["M9", 96.5, 383.0], ["M9", 96.5, 384.7], ["M9", 96.5, 386.4], ["M9", 96.5, 388.1], ["M9", 96.5, 389.8], ["M9", 96.5, 391.5], ["M9", 96.5, 393.2], ["M9", 101.9, 384.7], ["M9", 101.9, 386.4], ["M9", 101.9, 388.1], ["M9", 101.9, 389.8], ["M9", 101.9, 391.5], ["M9", 134.3, 1.3], ["M9", 134.3, 3.0], ["M9", 134.3, 4.7], ["M9", 134.3, 6.4], ["M9", 134.3, 8.1], ["M9", 139.7, 1.3], ["M9", 139.7, 3.0], ["M9", 139.7, 4.7], ["M9", 139.7, 6.4], ["M9", 139.7, 8.1], ["M9", 139.7, 9.8], ["M9", 145.1, 1.3], ["M9", 145.1, 3.0], ["M9", 145.1, 4.7], ["M9", 145.1, 6.4], ["M9", 145.1, 8.1], ["M9", 134.3, 39.1], ["M9", 134.3, 40.8], ["M9", 134.3, 42.5], ["M9", 134.3, 44.2], ["M9", 134.3, 45.9], ["M9", 139.7, 37.4], ["M9", 139.7, 39.1], ["M9", 139.7, 40.8], ["M9", 139.7, 42.5], ["M9", 139.7, 44.2], ["M9", 139.7, 45.9], ["M9", 139.7, 47.6], ["M9", 145.1, 39.1], ["M9", 145.1, 40.8], ["M9", 145.1, 42.5], ["M9", 145.1, 44.2], ["M9", 145.1, 45.9], ["M9", 134.3, 82.3], ["M9", 134.3, 84.0], ["M9", 134.3, 85.7], ["M9", 134.3, 87.4], ["M9", 134.3, 89.1], ["M9", 139.7, 80.6], ["M9", 139.7, 82.3], ["M9", 139.7, 84.0], ["M9", 139.7, 85.7], ["M9", 139.7, 87.4], ["M9", 139.7, 89.1], ["M9", 139.7, 90.8], ["M9", 145.1, 82.3], ["M9", 145.1, 84.0], ["M9", 145.1, 85.7], ["M9", 145.1, 87.4], ["M9", 145.1, 89.1], ["M9", 134.3, 125.5], ["M9", 134.3, 127.2], ["M9", 134.3, 128.9], ["M9", 134.3, 130.6], ["M9", 134.3, 132.3], ["M9", 139.7, 123.8], ["M9", 139.7, 125.5], ["M9", 139.7, 127.2], ["M9", 139.7, 128.9], ["M9", 139.7, 130.6], ["M9", 139.7, 132.3], ["M9", 139.7, 134.0], ["M9", 145.1, 125.5], ["M9", 145.1, 127.2], ["M9", 145.1, 128.9], ["M9", 145.1, 130.6], ["M9", 145.1, 132.3], ["M9", 134.3, 168.7], ["M9", 134.3, 170.4], ["M9", 134.3, 172.1], ["M9", 134.3, 173.8], ["M9", 134.3, 175.5], ["M9", 139.7, 167.0], ["M9", 139.7, 168.7], ["M9", 139.7, 170.4], ["M9", 139.7, 172.1], ["M9", 139.7, 173.8], ["M9", 139.7, 175.5], ["M9", 139.7, 177.2], ["M9", 145.1, 168.7], ["M9", 145.1, 170.4], ["M9", 145.1, 172.1], ["M9", 145.1, 173.8], ["M9", 145.1, 175.5], ["M9", 134.3, 211.9], ["M9", 134.3, 213.6], ["M9", 134.3, 215.3], ["M9", 134.3, 217.0], ["M9", 134.3, 218.7], ["M9", 139.7, 210.2], ["M9", 139.7, 211.9], ["M9", 139.7, 213.6], ["M9", 139.7, 215.3], ["M9", 139.7, 217.0], ["M9", 139.7, 218.7], ["M9", 139.7, 220.4], ["M9", 145.1, 211.9], ["M9", 145.1, 213.6], ["M9", 145.1, 215.3], ["M9", 145.1, 217.0], ["M9", 145.1, 218.7], ["M9", 134.3, 255.1], ["M9", 134.3, 256.8], ["M9", 134.3, 258.5], ["M9", 134.3, 260.2], ["M9", 134.3, 261.9], ["M9", 139.7, 253.4], ["M9", 139.7, 255.1], ["M9", 139.7, 256.8], ["M9", 139.7, 258.5], ["M9", 139.7, 260.2], ["M9", 139.7, 261.9], ["M9", 139.7, 263.6], ["M9", 145.1, 255.1], ["M9", 145.1, 256.8], ["M9", 145.1, 258.5], ["M9", 145.1, 260.2], ["M9", 145.1, 261.9], ["M9", 134.3, 298.3], ["M9", 134.3, 300.0], ["M9", 134.3, 301.7], ["M9", 134.3, 303.4], ["M9", 134.3, 305.1], ["M9", 139.7, 296.6], ["M9", 139.7, 298.3], ["M9", 139.7, 300.0], ["M9", 139.7, 301.7], ["M9", 139.7, 303.4], ["M9", 139.7, 305.1], ["M9", 139.7, 306.8], ["M9", 145.1, 298.3], ["M9", 145.1, 300.0], ["M9", 145.1, 301.7], ["M9", 145.1, 303.4], ["M9", 145.1, 305.1], ["M9", 134.3, 341.5], ["M9", 134.3, 343.2], ["M9", 134.3, 344.9], ["M9", 134.3, 346.6], ["M9", 134.3, 348.3], ["M9", 139.7, 339.8], ["M9", 139.7, 341.5], ["M9", 139.7, 343.2], ["M9", 139.7, 344.9], ["M9", 139.7, 346.6], ["M9", 139.7, 348.3], ["M9", 139.7, 350.0], ["M9", 145.1, 341.5], ["M9", 145.1, 343.2], ["M9", 145.1, 344.9], ["M9", 145.1, 346.6], ["M9", 145.1, 348.3], ["M9", 134.3, 384.7], ["M9", 134.3, 386.4], ["M9", 134.3, 388.1], ["M9", 134.3, 389.8], ["M9", 134.3, 391.5], ["M9", 139.7, 383.0], ["M9", 139.7, 384.7], ["M9", 139.7, 386.4], ["M9", 139.7, 388.1], ["M9", 139.7, 389.8], ["M9", 139.7, 391.5], ["M9", 139.7, 393.2], ["M9", 145.1, 384.7], ["M9", 145.1, 386.4], ["M9", 145.1, 388.1], ["M9", 145.1, 389.8], ["M9", 145.1, 391.5], ["M9", 177.5, 1.3], ["M9", 177.5, 3.0], ["M9", 177.5, 4.7], ["M9", 177.5, 6.4], ["M9", 177.5, 8.1], ["M9", 182.9, 1.3], ["M9", 182.9, 3.0], ["M9", 182.9, 4.7], ["M9", 182.9, 6.4], ["M9", 182.9, 8.1], ["M9", 182.9, 9.8], ["M9", 188.3, 1.3], ["M9", 188.3, 3.0], ["M9", 188.3, 4.7], ["M9", 188.3, 6.4], ["M9", 188.3, 8.1], ["M9", 177.5, 39.1], ["M9", 177.5, 40.8], ["M9", 177.5, 42.5], ["M9", 177.5, 44.2], ["M9", 177.5, 45.9], ["M9", 182.9, 37.4], ["M9", 182.9, 39.1], ["M9", 182.9, 40.8], ["M9", 182.9, 42.5], ["M9", 182.9, 44.2], ["M9", 182.9, 45.9], ["M9", 182.9, 47.6], ["M9", 188.3, 39.1], ["M9", 188.3, 40.8], ["M9", 188.3, 42.5], ["M9", 188.3, 44.2], ["M9", 188.3, 45.9], ["M9", 177.5, 82.3], ["M9", 177.5, 84.0], ["M9", 177.5, 85.7], ["M9", 177.5, 87.4], ["M9", 177.5, 89.1], ["M9", 182.9, 80.6], ["M9", 182.9, 82.3], ["M9", 182.9, 84.0], ["M9", 182.9, 85.7], ["M9", 182.9, 87.4], ["M9", 182.9, 89.1], ["M9", 182.9, 90.8], ["M9", 188.3, 82.3], ["M9", 188.3, 84.0], ["M9", 188.3, 85.7], ["M9", 188.3, 87.4], ["M9", 188.3, 89.1], ["M9", 177.5, 125.5], ["M9", 177.5, 127.2], ["M9", 177.5, 128.9], ["M9", 177.5, 130.6], ["M9", 177.5, 132.3], ["M9", 182.9, 123.8], ["M9", 182.9, 125.5], ["M9", 182.9, 127.2], ["M9", 182.9, 128.9], ["M9", 182.9, 130.6], ["M9", 182.9, 132.3], ["M9", 182.9, 134.0], ["M9", 188.3, 125.5], ["M9", 188.3, 127.2], ["M9", 188.3, 128.9], ["M9", 188.3, 130.6], ["M9", 188.3, 132.3], ["M9", 177.5, 168.7], ["M9", 177.5, 170.4], ["M9", 177.5, 172.1], ["M9", 177.5, 173.8], ["M9", 177.5, 175.5], ["M9", 182.9, 167.0], ["M9", 182.9, 168.7], ["M9", 182.9, 170.4], ["M9", 182.9, 172.1], ["M9", 182.9, 173.8], ["M9", 182.9, 175.5], ["M9", 182.9, 177.2], ["M9", 188.3, 168.7], ["M9", 188.3, 170.4], ["M9", 188.3, 172.1], ["M9", 188.3, 173.8], ["M9", 188.3, 175.5], ["M9", 177.5, 211.9], ["M9", 177.5, 213.6], ["M9", 177.5, 215.3], ["M9", 177.5, 217.0], ["M9", 177.5, 218.7], ["M9", 182.9, 210.2], ["M9", 182.9, 211.9], ["M9", 182.9, 213.6], ["M9", 182.9, 215.3], ["M9", 182.9, 217.0], ["M9", 182.9, 218.7], ["M9", 182.9, 220.4], ["M9", 188.3, 211.9], ["M9", 188.3, 213.6], ["M9", 188.3, 215.3], ["M9", 188.3, 217.0], ["M9", 188.3, 218.7], ["M9", 177.5, 255.1], ["M9", 177.5, 256.8], ["M9", 177.5, 258.5], ["M9", 177.5, 260.2], ["M9", 177.5, 261.9], ["M9", 182.9, 253.4], ["M9", 182.9, 255.1], ["M9", 182.9, 256.8], ["M9", 182.9, 258.5], ["M9", 182.9, 260.2], ["M9", 182.9, 261.9], ["M9", 182.9, 263.6], ["M9", 188.3, 255.1], ["M9", 188.3, 256.8], ["M9", 188.3, 258.5], ["M9", 188.3, 260.2], ["M9", 188.3, 261.9], ["M9", 177.5, 298.3], ["M9", 177.5, 300.0], ["M9", 177.5, 301.7], ["M9", 177.5, 303.4], ["M9", 177.5, 305.1], ["M9", 182.9, 296.6], ["M9", 182.9, 298.3], ["M9", 182.9, 300.0], ["M9", 182.9, 301.7], ["M9", 182.9, 303.4], ["M9", 182.9, 305.1], ["M9", 182.9, 306.8], ["M9", 188.3, 298.3], ["M9", 188.3, 300.0], ["M9", 188.3, 301.7], ["M9", 188.3, 303.4], ["M9", 188.3, 305.1], ["M9", 177.5, 341.5], ["M9", 177.5, 343.2], ["M9", 177.5, 344.9], ["M9", 177.5, 346.6], ["M9", 177.5, 348.3], ["M9", 182.9, 339.8], ["M9", 182.9, 341.5], ["M9", 182.9, 343.2], ["M9", 182.9, 344.9], ["M9", 182.9, 346.6], ["M9", 182.9, 348.3], ["M9", 182.9, 350.0], ["M9", 188.3, 341.5], ["M9", 188.3, 343.2], ["M9", 188.3, 344.9], ["M9", 188.3, 346.6], ["M9", 188.3, 348.3], ["M9", 177.5, 384.7], ["M9", 177.5, 386.4], ["M9", 177.5, 388.1], ["M9", 177.5, 389.8], ["M9", 177.5, 391.5], ["M9", 182.9, 383.0], ["M9", 182.9, 384.7], ["M9", 182.9, 386.4], ["M9", 182.9, 388.1], ["M9", 182.9, 389.8], ["M9", 182.9, 391.5], ["M9", 182.9, 393.2], ["M9", 188.3, 384.7], ["M9", 188.3, 386.4], ["M9", 188.3, 388.1], ["M9", 188.3, 389.8], ["M9", 188.3, 391.5], ["M9", 220.7, 1.3], ["M9", 220.7, 3.0], ["M9", 220.7, 4.7], ["M9", 220.7, 6.4], ["M9", 220.7, 8.1], ["M9", 226.1, 1.3], ["M9", 226.1, 3.0], ["M9", 226.1, 4.7], ["M9", 226.1, 6.4], ["M9", 226.1, 8.1], ["M9", 226.1, 9.8], ["M9", 231.5, 1.3], ["M9", 231.5, 3.0], ["M9", 231.5, 4.7], ["M9", 231.5, 6.4], ["M9", 231.5, 8.1], ["M9", 220.7, 39.1], ["M9", 220.7, 40.8], ["M9", 220.7, 42.5], ["M9", 220.7, 44.2], ["M9", 220.7, 45.9], ["M9", 226.1, 37.4], ["M9", 226.1, 39.1], ["M9", 226.1, 40.8], ["M9", 226.1, 42.5], ["M9", 226.1, 44.2], ["M9", 226.1, 45.9], ["M9", 226.1, 47.6], ["M9", 231.5, 39.1], ["M9", 231.5, 40.8], ["M9", 231.5, 42.5], ["M9", 231.5, 44.2], ["M9", 231.5, 45.9], ["M9", 220.7, 82.3], ["M9", 220.7, 84.0], ["M9", 220.7, 85.7], ["M9", 220.7, 87.4], ["M9", 220.7, 89.1], ["M9", 226.1, 80.6], ["M9", 226.1, 82.3], ["M9", 226.1, 84.0], ["M9", 226.1, 85.7], ["M9", 226.1, 87.4], ["M9", 226.1, 89.1], ["M9", 226.1, 90.8], ["M9", 231.5, 82.3], ["M9", 231.5, 84.0], ["M9", 231.5, 85.7], ["M9", 231.5, 87.4], ["M9", 231.5, 89.1], ["M9", 220.7, 125.5], ["M9", 220.7, 127.2], ["M9", 220.7, 128.9], ["M9", 220.7, 130.6], ["M9", 220.7, 132.3], ["M9", 226.1, 123.8], ["M9", 226.1, 125.5], ["M9", 226.1, 127.2], ["M9", 226.1, 128.9], ["M9", 226.1, 130.6], ["M9", 226.1, 132.3], ["M9", 226.1, 134.0], ["M9", 231.5, 125.5], ["M9", 231.5, 127.2], ["M9", 231.5, 128.9], ["M9", 231.5, 130.6], ["M9", 231.5, 132.3], ["M9", 220.7, 168.7], ["M9", 220.7, 170.4], ["M9", 220.7, 172.1], ["M9", 220.7, 173.8], ["M9", 220.7, 175.5], ["M9", 226.1, 167.0], ["M9", 226.1, 168.7], ["M9", 226.1, 170.4], ["M9", 226.1, 172.1], ["M9", 226.1, 173.8], ["M9", 226.1, 175.5], ["M9", 226.1, 177.2], ["M9", 231.5, 168.7], ["M9", 231.5, 170.4], ["M9", 231.5, 172.1], ["M9", 231.5, 173.8], ["M9", 231.5, 175.5], ["M9", 220.7, 211.9], ["M9", 220.7, 213.6], ["M9", 220.7, 215.3], ["M9", 220.7, 217.0], ["M9", 220.7, 218.7], ["M9", 226.1, 210.2], ["M9", 226.1, 211.9], ["M9", 226.1, 213.6], ["M9", 226.1, 215.3], ["M9", 226.1, 217.0], ["M9", 226.1, 218.7], ["M9", 226.1, 220.4], ["M9", 231.5, 211.9], ["M9", 231.5, 213.6], ["M9", 231.5, 215.3], ["M9", 231.5, 217.0], ["M9", 231.5, 218.7], ["M9", 220.7, 255.1], ["M9", 220.7, 256.8], ["M9", 220.7, 258.5], ["M9", 220.7, 260.2], ["M9", 220.7, 261.9], ["M9", 226.1, 253.4], ["M9", 226.1, 255.1], ["M9", 226.1, 256.8], ["M9", 226.1, 258.5], ["M9", 226.1, 260.2], ["M9", 226.1, 261.9], ["M9", 226.1, 263.6], ["M9", 231.5, 255.1], ["M9", 231.5, 256.8], ["M9", 231.5, 258.5], ["M9", 231.5, 260.2], ["M9", 231.5, 261.9], ["M9", 220.7, 298.3], ["M9", 220.7, 300.0], ["M9", 220.7, 301.7], ["M9", 220.7, 303.4], ["M9", 220.7, 305.1], ["M9", 226.1, 296.6], ["M9", 226.1, 298.3], ["M9", 226.1, 300.0], ["M9", 226.1, 301.7], ["M9", 226.1, 303.4], ["M9", 226.1, 305.1], ["M9", 226.1, 306.8], ["M9", 231.5, 298.3], ["M9", 231.5, 300.0], ["M9", 231.5, 301.7], ["M9", 231.5, 303.4], ["M9", 231.5, 305.1], ["M9", 220.7, 341.5], ["M9", 220.7, 343.2], ["M9", 220.7, 344.9], ["M9", 220.7, 346.6], ["M9", 220.7, 348.3], ["M9", 226.1, 339.8], ["M9", 226.1, 341.5], ["M9", 226.1, 343.2], ["M9", 226.1, 344.9], ["M9", 226.1, 346.6], ["M9", 226.1, 348.3], ["M9", 226.1, 350.0], ["M9", 231.5, 341.5], ["M9", 231.5, 343.2], ["M9", 231.5, 344.9], ["M9", 231.5, 346.6], ["M9", 231.5, 348.3], ["M9", 220.7, 384.7], ["M9", 220.7, 386.4], ["M9", 220.7, 388.1], ["M9", 220.7, 389.8], ["M9", 220.7, 391.5], ["M9", 226.1, 383.0], ["M9", 226.1, 384.7], ["M9", 226.1, 386.4], ["M9", 226.1, 388.1], ["M9", 226.1, 389.8], ["M9", 226.1, 391.5], ["M9", 226.1, 393.2], ["M9", 231.5, 384.7], ["M9", 231.5, 386.4], ["M9", 231.5, 388.1], ["M9", 231.5, 389.8], ["M9", 231.5, 391.5]]
sources.VSS = [["M9", 23.6, 20.2], ["M9", 23.6, 21.9], ["M9", 23.6, 23.6], ["M9", 23.6, 25.3], ["M9", 23.6, 27.0], ["M9", 29.0, 18.5], ["M9", 29.0, 20.2], ["M9", 29.0, 21.9], ["M9", 29.0, 23.6], ["M9", 29.0, 25.3], ["M9", 29.0, 27.0], ["M9", 29.0, 28.7], ["M9", 34.4, 20.2], ["M9", 34.4, 21.9], ["M9", 34.4, 23.6], ["M9", 34.4, 25.3], ["M9", 34.4, 27.0], ["M9", 23.6, 63.4], ["M9", 23.6, 65.1], ["M9", 23.6, 66.8], ["M9", 23.6, 68.5], ["M9", 23.6, 70.2], ["M9", 29.0, 61.7], ["M9", 29.0, 63.4], ["M9", 29.0, 65.1], ["M9", 29.0, 66.8], ["M9", 29.0, 68.5], ["M9", 29.0, 70.2], ["M9", 29.0, 71.9], ["M9", 34.4, 63.4], ["M9", 34.4, 65.1], ["M9", 34.4, 66.8], ["M9", 34.4, 68.5], ["M9", 34.4, 70.2], ["M9", 23.6, 106.6], ["M9", 23.6, 108.3], ["M9", 23.6, 110.0], ["M9", 23.6, 111.7], ["M9", 23.6, 113.4], ["M9", 29.0, 104.9], ["M9", 29.0, 106.6], ["M9", 29.0, 108.3], ["M9", 29.0, 110.0], ["M9", 29.0, 111.7], ["M9", 29.0, 113.4], ["M9", 29.0, 115.1], ["M9", 34.4, 106.6], ["M9", 34.4, 108.3], ["M9", 34.4, 110.0], ["M9", 34.4, 111.7], ["M9", 34.4, 113.4], ["M9", 23.6, 149.8], ["M9", 23.6, 151.5], ["M9", 23.6, 153.2], ["M9", 23.6, 154.9], ["M9", 23.6, 156.6], ["M9", 29.0, 148.1], ["M9", 29.0, 149.8], ["M9", 29.0, 151.5], ["M9", 29.0, 153.2], ["M9", 29.0, 154.9], ["M9", 29.0, 156.6], ["M9", 29.0, 158.3], ["M9", 34.4, 149.8], ["M9", 34.4, 151.5], ["M9", 34.4, 153.2], ["M9", 34.4, 154.9], ["M9", 34.4, 156.6], ["M9", 23.6, 193.0], ["M9", 23.6, 194.7], ["M9", 23.6, 196.4], ["M9", 23.6, 198.1], ["M9", 23.6, 199.8], ["M9", 29.0, 191.3], ["M9", 29.0, 193.0], ["M9", 29.0, 194.7], ["M9", 29.0, 196.4], ["M9", 29.0, 198.1], ["M9", 29.0, 199.8], ["M9", 29.0, 201.5], ["M9", 34.4, 193.0], ["M9", 34.4, 194.7], ["M9", 34.4, 196.4], ["M9", 34.4, 198.1], ["M9", 34.4, 199.8], ["M9", 23.6, 236.2], ["M9", 23.6, 237.9], ["M9", 23.6, 239.6], ["M9", 23.6, 241.3], ["M9", 23.6, 243.0], ["M9", 29.0, 234.5], ["M9", 29.0, 236.2], ["M9", 29.0, 237.9], ["M9", 29.0, 239.6], ["M9", 29.0, 241.3], ["M9", 29.0, 243.0], ["M9", 29.0, 244.7], ["M9", 34.4, 236.2], ["M9", 34.4, 237.9], ["M9", 34.4, 239.6], ["M9", 34.4, 241.3], ["M9", 34.4, 243.0], ["M9", 23.6, 279.4], ["M9", 23.6, 281.1], ["M9", 23.6, 282.8], ["M9", 23.6, 284.5], ["M9", 23.6, 286.2], ["M9", 29.0, 277.7], ["M9", 29.0, 279.4], ["M9", 29.0, 281.1], ["M9", 29.0, 282.8], ["M9", 29.0, 284.5], ["M9", 29.0, 286.2], ["M9", 29.0, 287.9], ["M9", 34.4, 279.4], ["M9", 34.4, 281.1], ["M9", 34.4, 282.8], ["M9", 34.4, 284.5], ["M9", 34.4, 286.2], ["M9", 23.6, 322.6], ["M9", 23.6, 324.3], ["M9", 23.6, 326.0], ["M9", 23.6, 327.7], ["M9", 23.6, 329.4], ["M9", 29.0, 320.9], ["M9", 29.0, 322.6], ["M9", 29.0, 324.3], ["M9", 29.0, 326.0], ["M9", 29.0, 327.7], ["M9", 29.0, 329.4], ["M9", 29.0, 331.1], ["M9", 34.4, 322.6], ["M9", 34.4, 324.3], ["M9", 34.4, 326.0], ["M9", 34.4, 327.7], ["M9", 34.4, 329.4], ["M9", 23.6, 365.8], ["M9", 23.6, 367.5], ["M9", 23.6, 369.2], ["M9", 23.6, 370.9], ["M9", 23.6, 372.6], ["M9", 29.0, 364.1], ["M9", 29.0, 365.8], ["M9", 29.0, 367.5], ["M9", 29.0, 369.2], ["M9", 29.0, 370.9], ["M9", 29.0, 372.6], ["M9", 29.0, 374.3], ["M9", 34.4, 365.8], ["M9", 34.4, 367.5], ["M9", 34.4, 369.2], ["M9", 34.4, 370.9], ["M9", 34.4, 372.6], ["M9", 23.6, 403.6], ["M9", 23.6, 405.3], ["M9", 23.6, 407.0], ["M9", 23.6, 408.7], ["M9", 23.6, 410.4], ["M9", 29.0, 401.9], ["M9", 29.0, 403.6], ["M9", 29.0, 405.3], ["M9", 29.0, 407.0], ["M9", 29.0, 408.7], ["M9", 29.0, 410.4], ["M9", 34.4, 403.6], ["M9", 34.4, 405.3], ["M9", 34.4, 407.0], ["M9", 34.4, 408.7], ["M9", 34.4, 410.4], ["M9", 66.8, 20.2], ["M9", 66.8, 21.9], ["M9", 66.8, 23.6], ["M9", 66.8, 25.3], ["M9", 66.8, 27.0], ["M9", 72.2, 18.5], ["M9", 72.2, 20.2], ["M9", 72.2, 21.9], ["M9", 72.2, 23.6], ["M9", 72.2, 25.3], ["M9", 72.2, 27.0], ["M9", 72.2, 28.7], ["M9", 77.6, 20.2], ["M9", 77.6, 21.9], ["M9", 77.6, 23.6], ["M9", 77.6, 25.3], ["M9", 77.6, 27.0], ["M9", 66.8, 63.4], ["M9", 66.8, 65.1], ["M9", 66.8, 66.8], ["M9", 66.8, 68.5], ["M9", 66.8, 70.2], ["M9", 72.2, 61.7], ["M9", 72.2, 63.4], ["M9", 72.2, 65.1], ["M9", 72.2, 66.8], ["M9", 72.2, 68.5], ["M9", 72.2, 70.2], ["M9", 72.2, 71.9], ["M9", 77.6, 63.4], ["M9", 77.6, 65.1], ["M9", 77.6, 66.8], ["M9", 77.6, 68.5], ["M9", 77.6, 70.2], ["M9", 66.8, 106.6], ["M9", 66.8, 108.3], ["M9", 66.8, 110.0], ["M9", 66.8, 111.7], ["M9", 66.8, 113.4], ["M9", 72.2, 104.9], ["M9", 72.2, 106.6], ["M9", 72.2, 108.3], ["M9", 72.2, 110.0], ["M9", 72.2, 111.7], ["M9", 72.2, 113.4], ["M9", 72.2, 115.1], ["M9", 77.6, 106.6], ["M9", 77.6, 108.3], ["M9", 77.6, 110.0], ["M9", 77.6, 111.7], ["M9", 77.6, 113.4], ["M9", 66.8, 149.8], ["M9", 66.8, 151.5], ["M9", 66.8, 153.2], ["M9", 66.8, 154.9], ["M9", 66.8, 156.6], ["M9", 72.2, 148.1], ["M9", 72.2, 149.8], ["M9", 72.2, 151.5], ["M9", 72.2, 153.2], ["M9", 72.2, 154.9], ["M9", 72.2, 156.6], ["M9", 72.2, 158.3], ["M9", 77.6, 149.8], ["M9", 77.6, 151.5], ["M9", 77.6, 153.2], ["M9", 77.6, 154.9], ["M9", 77.6, 156.6], ["M9", 66.8, 193.0], ["M9", 66.8, 194.7], ["M9", 66.8, 196.4], ["M9", 66.8, 198.1], ["M9", 66.8, 199.8], ["M9", 72.2, 191.3], ["M9", 72.2, 193.0], ["M9", 72.2, 194.7], ["M9", 72.2, 196.4], ["M9", 72.2, 198.1], ["M9", 72.2, 199.8], ["M9", 72.2, 201.5], ["M9", 77.6, 193.0], ["M9", 77.6, 194.7], ["M9", 77.6, 196.4], ["M9", 77.6, 198.1], ["M9", 77.6, 199.8], ["M9", 66.8, 236.2], ["M9", 66.8, 237.9], ["M9", 66.8, 239.6], ["M9", 66.8, 241.3], ["M9", 66.8, 243.0], ["M9", 72.2, 234.5], ["M9", 72.2, 236.2], ["M9", 72.2, 237.9], ["M9", 72.2, 239.6], ["M9", 72.2, 241.3], ["M9", 72.2, 243.0], ["M9", 72.2, 244.7], ["M9", 77.6, 236.2], ["M9", 77.6, 237.9], ["M9", 77.6, 239.6], ["M9", 77.6, 241.3], ["M9", 77.6, 243.0], ["M9", 66.8, 279.4], ["M9", 66.8, 281.1], ["M9", 66.8, 282.8], ["M9", 66.8, 284.5], ["M9", 66.8, 286.2], ["M9", 72.2, 277.7], ["M9", 72.2, 279.4], ["M9", 72.2, 281.1], ["M9", 72.2, 282.8], ["M9", 72.2, 284.5], ["M9", 72.2, 286.2], ["M9", 72.2, 287.9], ["M9", 77.6, 279.4], ["M9", 77.6, 281.1], ["M9", 77.6, 282.8], ["M9", 77.6, 284.5], ["M9", 77.6, 286.2], ["M9", 66.8, 322.6], ["M9", 66.8, 324.3], ["M9", 66.8, 326.0], ["M9", 66.8, 327.7], ["M9", 66.8, 329.4], ["M9", 72.2, 320.9], ["M9", 72.2, 322.6], ["M9", 72.2, 324.3], ["M9", 72.2, 326.0], ["M9", 72.2, 327.7], ["M9", 72.2, 329.4], ["M9", 72.2, 331.1], ["M9", 77.6, 322.6], ["M9", 77.6, 324.3], ["M9", 77.6, 326.0], ["M9", 77.6, 327.7], ["M9", 77.6, 329.4], ["M9", 66.8, 365.8], ["M9", 66.8, 367.5], ["M9", 66.8, 369.2], ["M9", 66.8, 370.9], ["M9", 66.8, 372.6], ["M9", 72.2, 364.1], ["M9", 72.2, 365.8], ["M9", 72.2, 367.5], ["M9", 72.2, 369.2], ["M9", 72.2, 370.9], ["M9", 72.2, 372.6], ["M9", 72.2, 374.3], ["M9", 77.6, 365.8], ["M9", 77.6, 367.5], ["M9", 77.6, 369.2], ["M9", 77.6, 370.9], ["M9", 77.6, 372.6], ["M9", 66.8, 403.6], ["M9", 66.8, 405.3], ["M9", 66.8, 407.0], ["M9", 66.8, 408.7], ["M9", 66.8, 410.4], ["M9", 72.2, 401.9], ["M9", 72.2, 403.6], ["M9", 72.2, 405.3], ["M9", 72.2, 407.0], ["M9", 72.2, 408.7], ["M9", 72.2, 410.4], ["M9", 77.6, 403.6], ["M9", 77.6, 405.3], ["M9", 77.6, 407.0], ["M9", 77.6, 408.7], ["M9", 77.6, 410.4], ["M9", 110.0, 20.2], ["M9", 110.0, 21.9], ["M9", 110.0, 23.6], ["M9", 110.0, 25.3], ["M9", 110.0, 27.0], ["M9", 115.4, 18.5], ["M9", 115.4, 20.2], ["M9", 115.4, 21.9], ["M9", 115.4, 23.6], ["M9", 115.4, 25.3], ["M9", 115.4, 27.0], ["M9", 115.4, 28.7], ["M9", 120.8, 20.2], ["M9", 120.8, 21.9], ["M9", 120.8, 23.6], ["M9", 120.8, 25.3], ["M9", 120.8, 27.0], ["M9", 110.0, 63.4], ["M9", 110.0, 65.1], ["M9", 110.0, 66.8], ["M9", 110.0, 68.5], ["M9", 110.0, 70.2], ["M9", 115.4, 61.7], ["M9", 115.4, 63.4], ["M9", 115.4, 65.1], ["M9", 115.4, 66.8], ["M9", 115.4, 68.5], ["M9", 115.4, 70.2], ["M9", 115.4, 71.9], ["M9", 120.8, 63.4], ["M9", 120.8, 65.1], ["M9", 120.8, 66.8], ["M9", 120.8, 68.5], ["M9", 120.8, 70.2], ["M9", 110.0, 106.6], ["M9", 110.0, 108.3], ["M9", 110.0, 110.0], ["M9", 110.0, 111.7], ["M9", 110.0, 113.4], ["M9", 115.4, 104.9], ["M9", 115.4, 106.6], ["M9", 115.4, 108.3], ["M9", 115.4, 110.0], ["M9", 115.4, 111.7], ["M9", 115.4, 113.4], ["M9", 115.4, 115.1], ["M9", 120.8, 106.6], ["M9", 120.8, 108.3], ["M9", 120.8, 110.0], ["M9", 120.8, 111.7], ["M9", 120.8, 113.4], ["M9", 110.0, 149.8], ["M9", 110.0, 151.5], ["M9", 110.0, 153.2], ["M9", 110.0, 154.9], ["M9", 110.0, 156.6], ["M9", 115.4, 148.1], ["M9", 115.4, 149.8], ["M9", 115.4, 151.5], ["M9", 115.4, 153.2], ["M9", 115.4, 154.9], ["M9", 115.4, 156.6], ["M9", 115.4, 158.3], ["M9", 120.8, 149.8], ["M9", 120.8, 151.5], ["M9", 120.8, 153.2], ["M9", 120.8, 154.9], ["M9", 120.8, 156.6], ["M9", 110.0, 193.0], ["M9", 110.0, 194.7], ["M9", 110.0, 196.4], ["M9", 110.0, 198.1], ["M9", 110.0, 199.8], ["M9", 115.4, 191.3], ["M9", 115.4, 193.0], ["M9", 115.4, 194.7], ["M9", 115.4, 196.4], ["M9", 115.4, 198.1], ["M9", 115.4, 199.8], ["M9", 115.4, 201.5], ["M9", 120.8, 193.0], ["M9", 120.8, 194.7], ["M9", 120.8, 196.4], ["M9", 120.8, 198.1], ["M9", 120.8, 199.8], ["M9", 110.0, 236.2], ["M9", 110.0, 237.9], ["M9", 110.0, 239.6], ["M9", 110.0, 241.3], ["M9", 110.0, 243.0], ["M9", 115.4, 234.5], ["M9", 115.4, 236.2], ["M9", 115.4, 237.9], ["M9", 115.4, 239.6], ["M9", 115.4, 241.3], ["M9", 115.4, 243.0], ["M9", 115.4, 244.7], ["M9", 120.8, 236.2], ["M9", 120.8, 237.9], ["M9", 120.8, 239.6], ["M9", 120.8, 241.3], ["M9", 120.8, 243.0], ["M9", 110.0, 279.4], ["M9", 110.0, 281.1], ["M9", 110.0, 282.8], ["M9", 110.0, 284.5], ["M9", 110.0, 286.2], ["M9", 115.4, 277.7], ["M9", 115.4, 279.4], ["M9", 115.4, 281.1], ["M9", 115.4, 282.8], ["M9", 115.4, 284.5], ["M9", 115.4, 286.2], ["M9", 115.4, 287.9], ["M9", 120.8, 279.4], ["M9", 120.8, 281.1], ["M9", 120.8, 282.8], ["M9", 120.8, 284.5], ["M9", 120.8, 286.2], ["M9", 110.0, 322.6], ["M9", 110.0, 324.3], ["M9", 110.0, 326.0], ["M9", 110.0, 327.7], ["M9", 110.0, 329.4], ["M9", 115.4, 320.9], ["M9", 115.4, 322.6], ["M9", 115.4, 324.3], ["M9", 115.4, 326.0], ["M9", 115.4, 327.7], ["M9", 115.4, 329.4], ["M9", 115.4, 331.1], ["M9", 120.8, 322.6], ["M9", 120.8, 324.3], ["M9", 120.8, 326.0], ["M9", 120.8, 327.7], ["M9", 120.8, 329.4], ["M9", 110.0, 365.8], ["M9", 110.0, 367.5], ["M9", 110.0, 369.2], ["M9", 110.0, 370.9], ["M9", 110.0, 372.6], ["M9", 115.4, 364.1], ["M9", 115.4, 365.8], ["M9", 115.4, 367.5], ["M9", 115.4, 369.2], ["M9", 115.4, 370.9], ["M9", 115.4, 372.6], ["M9", 115.4, 374.3], ["M9", 120.8, 365.8], ["M9", 120.8, 367.5], ["M9", 120.8, 369.2], ["M9", 120.8, 370.9], ["M9", 120.8, 372.6], ["M9", 110.0, 403.6], ["M9", 110.0, 405.3], ["M9", 110.0, 407.0], ["M9", 110.0, 408.7], ["M9", 110.0, 410.4], ["M9", 115.4, 401.9], ["M9", 115.4, 403.6], ["M9", 115.4, 405.3], ["M9", 115.4, 407.0], ["M9", 115.4, 408.7], ["M9", 115.4, 410.4], ["M9", 120.8, 403.6], ["M9", 120.8, 405.3], ["M9", 120.8, 407.0], ["M9", 120.8, 408.7], ["M9", 120.8, 410.4], ["M9", 153.2, 20.2], ["M9", 153.2, 21.9], ["M9", 153.2, 23.6], ["M9", 153.2, 25.3], ["M9", 153.2, 27.0], ["M9", 158.6, 18.5], ["M9", 158.6, 20.2], ["M9", 158.6, 21.9], ["M9", 158.6, 23.6], ["M9", 158.6, 25.3], ["M9", 158.6, 27.0], ["M9", 158.6, 28.7], ["M9", 164.0, 20.2], ["M9", 164.0, 21.9], ["M9", 164.0, 23.6], ["M9", 164.0, 25.3], ["M9", 164.0, 27.0], ["M9", 153.2, 63.4], ["M9", 153.2, 65.1], ["M9", 153.2, 66.8], ["M9", 153.2, 68.5], ["M9", 153.2, 70.2], ["M9", 158.6, 61.7], ["M9", 158.6, 63.4], ["M9", 158.6, 65.1], ["M9", 158.6, 66.8], ["M9", 158.6, 68.5], ["M9", 158.6, 70.2], ["M9", 158.6, 71.9], ["M9", 164.0, 63.4], ["M9", 164.0, 65.1], ["M9", 164.0, 66.8], ["M9", 164.0, 68.5], ["M9", 164.0, 70.2], ["M9", 153.2, 106.6], ["M9", 153.2, 108.3], ["M9", 153.2, 110.0], ["M9", 153.2, 111.7], ["M9", 153.2, 113.4], ["M9", 158.6, 104.9], ["M9", 158.6, 106.6], ["M9", 158.6, 108.3], ["M9", 158.6, 110.0], ["M9", 158.6, 111.7], ["M9", 158.6, 113.4], ["M9", 158.6, 115.1], ["M9", 164.0, 106.6], ["M9", 164.0, 108.3], ["M9", 164.0, 110.0], ["M9", 164.0, 111.7], ["M9", 164.0, 113.4], ["M9", 153.2, 149.8], ["M9", 153.2, 151.5], ["M9", 153.2, 153.2], ["M9", 153.2, 154.9], ["M9", 153.2, 156.6], ["M9", 158.6, 148.1], ["M9", 158.6, 149.8], ["M9", 158.6, 151.5], ["M9", 158.6, 153.2], ["M9", 158.6, 154.9], ["M9", 158.6, 156.6], ["M9", 158.6, 158.3], ["M9", 164.0, 149.8], ["M9", 164.0, 151.5], ["M9", 164.0, 153.2], ["M9", 164.0, 154.9], ["M9", 164.0, 156.6], ["M9", 153.2, 193.0], ["M9", 153.2, 194.7], ["M9", 153.2, 196.4], ["M9", 153.2, 198.1], ["M9", 153.2, 199.8], ["M9", 158.6, 191.3], ["M9", 158.6, 193.0], ["M9", 158.6, 194.7], ["M9", 158.6, 196.4], ["M9", 158.6, 198.1], ["M9", 158.6, 199.8], ["M9", 158.6, 201.5], ["M9", 164.0, 193.0], ["M9", 164.0, 194.7], ["M9", 164.0, 196.4], ["M9", 164.0, 198.1], ["M9", 164.0, 199.8], ["M9", 153.2, 236.2], ["M9", 153.2, 237.9], ["M9", 153.2, 239.6], ["M9", 153.2, 241.3], ["M9", 153.2, 243.0], ["M9", 158.6, 234.5], ["M9", 158.6, 236.2], ["M9", 158.6, 237.9], ["M9", 158.6, 239.6], ["M9", 158.6, 241.3], ["M9", 158.6, 243.0], ["M9", 158.6, 244.7], ["M9", 164.0, 236.2], ["M9", 164.0, 237.9], ["M9", 164.0, 239.6], ["M9", 164.0, 241.3], ["M9", 164.0, 243.0], ["M9", 153.2, 279.4], ["M9", 153.2, 281.1], ["M9", 153.2, 282.8], ["M9", 153.2, 284.5], ["M9", 153.2, 286.2], ["M9", 158.6, 277.7], ["M9", 158.6, 279.4], ["M9", 158.6, 281.1], ["M9", 158.6, 282.8], ["M9", 158.6, 284.5], ["M9", 158.6, 286.2], ["M9", 158.6, 287.9], ["M9", 164.0, 279.4], ["M9", 164.0, 281.1], ["M9", 164.0, 282.8], ["M9", 164.0, 284.5], ["M9", 164.0, 286.2], ["M9", 153.2, 322.6], ["M9", 153.2, 324.3], ["M9", 153.2, 326.0], ["M9", 153.2, 327.7], ["M9", 153.2, 329.4], ["M9", 158.6, 320.9], ["M9", 158.6, 322.6], ["M9", 158.6, 324.3], ["M9", 158.6, 326.0], ["M9", 158.6, 327.7], ["M9", 158.6, 329.4], ["M9", 158.6, 331.1], ["M9", 164.0, 322.6], ["M9", 164.0, 324.3], ["M9", 164.0, 326.0], ["M9", 164.0, 327.7], ["M9", 164.0, 329.4], ["M9", 153.2, 365.8], ["M9", 153.2, 367.5], ["M9", 153.2, 369.2], ["M9", 153.2, 370.9], ["M9", 153.2, 372.6], ["M9", 158.6, 364.1], ["M9", 158.6, 365.8], ["M9", 158.6, 367.5], ["M9", 158.6, 369.2], ["M9", 158.6, 370.9], ["M9", 158.6, 372.6], ["M9", 158.6, 374.3], ["M9", 164.0, 365.8], ["M9", 164.0, 367.5], ["M9", 164.0, 369.2], ["M9", 164.0, 370.9], ["M9", 164.0, 372.6], ["M9", 153.2, 403.6], ["M9", 153.2, 405.3], ["M9", 153.2, 407.0], ["M9", 153.2, 408.7], ["M9", 153.2, 410.4], ["M9", 158.6, 401.9], ["M9", 158.6, 403.6], ["M9", 158.6, 405.3], ["M9", 158.6, 407.0], ["M9", 158.6, 408.7], ["M9", 158.6, 410.4], ["M9", 164.0, 403.6], ["M9", 164.0, 405.3], ["M9", 164.0, 407.0], ["M9", 164.0, 408.7], ["M9", 164.0, 410.4], ["M9", 196.4, 20.2], ["M9", 196.4, 21.9], ["M9", 196.4, 23.6], ["M9", 196.4, 25.3], ["M9", 196.4, 27.0], ["M9", 201.8, 18.5], ["M9", 201.8, 20.2], ["M9", 201.8, 21.9], ["M9", 201.8, 23.6], ["M9", 201.8, 25.3], ["M9", 201.8, 27.0], ["M9", 201.8, 28.7], ["M9", 207.2, 20.2], ["M9", 207.2, 21.9], ["M9", 207.2, 23.6], ["M9", 207.2, 25.3], ["M9", 207.2, 27.0], ["M9", 196.4, 63.4], ["M9", 196.4, 65.1], ["M9", 196.4, 66.8], ["M9", 196.4, 68.5], ["M9", 196.4, 70.2], ["M9", 201.8, 61.7], ["M9", 201.8, 63.4], ["M9", 201.8, 65.1], ["M9", 201.8, 66.8], ["M9", 201.8, 68.5], ["M9", 201.8, 70.2], ["M9", 201.8, 71.9], ["M9", 207.2, 63.4], ["M9", 207.2, 65.1], ["M9", 207.2, 66.8], ["M9", 207.2, 68.5], ["M9", 207.2, 70.2], ["M9", 196.4, 106.6], ["M9", 196.4, 108.3], ["M9", 196.4, 110.0], ["M9", 196.4, 111.7], ["M9", 196.4, 113.4], ["M9", 201.8, 104.9], ["M9", 201.8, 106.6], ["M9", 201.8, 108.3], ["M9", 201.8, 110.0], ["M9", 201.8, 111.7], ["M9", 201.8, 113.4], ["M9", 201.8, 115.1], ["M9", 207.2, 106.6], ["M9", 207.2, 108.3], ["M9", 207.2, 110.0], ["M9", 207.2, 111.7], ["M9", 207.2, 113.4], ["M9", 196.4, 149.8], ["M9", 196.4, 151.5], ["M9", 196.4, 153.2], ["M9", 196.4, 154.9], ["M9", 196.4, 156.6], ["M9", 201.8, 148.1], ["M9", 201.8, 149.8], ["M9", 201.8, 151.5], ["M9", 201.8, 153.2], ["M9", 201.8, 154.9], ["M9", 201.8, 156.6], ["M9", 201.8, 158.3], ["M9", 207.2, 149.8], ["M9", 207.2, 151.5], ["M9", 207.2, 153.2], ["M9", 207.2, 154.9], ["M9", 207.2, 156.6], ["M9", 196.4, 193.0], ["M9", 196.4, 194.7], ["M9", 196.4, 196.4], ["M9", 196.4, 198.1], ["M9", 196.4, 199.8], ["M9", 201.8, 191.3], ["M9", 201.8, 193.0], ["M9", 201.8, 194.7], ["M9", 201.8, 196.4], ["M9", 201.8, 198.1], ["M9", 201.8, 199.8], ["M9", 201.8, 201.5], ["M9", 207.2, 193.0], ["M9", 207.2, 194.7], ["M9", 207.2, 196.4], ["M9", 207.2, 198.1], ["M9", 207.2, 199.8], ["M9", 196.4, 236.2], ["M9", 196.4, 237.9], ["M9", 196.4, 239.6], ["M9", 196.4, 241.3], ["M9", 196.4, 243.0], ["M9", 201.8, 234.5], ["M9", 201.8, 236.2], ["M9", 201.8, 237.9], ["M9", 201.8, 239.6], ["M9", 201.8, 241.3], ["M9", 201.8, 243.0], ["M9", 201.8, 244.7], ["M9", 207.2, 236.2], ["M9", 207.2, 237.9], ["M9", 207.2, 239.6], ["M9", 207.2, 241.3], ["M9", 207.2, 243.0], ["M9", 196.4, 279.4], ["M9", 196.4, 281.1], ["M9", 196.4, 282.8], ["M9", 196.4, 284.5], ["M9", 196.4, 286.2], ["M9", 201.8, 277.7], ["M9", 201.8, 279.4], ["M9", 201.8, 281.1], ["M9", 201.8, 282.8], ["M9", 201.8, 284.5], ["M9", 201.8, 286.2], ["M9", 201.8, 287.9], ["M9", 207.2, 279.4], ["M9", 207.2, 281.1], ["M9", 207.2, 282.8], ["M9", 207.2, 284.5], ["M9", 207.2, 286.2], ["M9", 196.4, 322.6], ["M9", 196.4, 324.3], ["M9", 196.4, 326.0], ["M9", 196.4, 327.7], ["M9", 196.4, 329.4], ["M9", 201.8, 320.9], ["M9", 201.8, 322.6], ["M9", 201.8, 324.3], ["M9", 201.8, 326.0], ["M9", 201.8, 327.7], ["M9", 201.8, 329.4], ["M9", 201.8, 331.1], ["M9", 207.2, 322.6], ["M9", 207.2, 324.3], ["M9", 207.2, 326.0], ["M9", 207.2, 327.7], ["M9", 207.2, 329.4], ["M9", 196.4, 365.8], ["M9", 196.4, 367.5], ["M9", 196.4, 369.2], ["M9", 196.4, 370.9], ["M9", 196.4, 372.6], ["M9", 201.8, 364.1], ["M9", 201.8, 365.8], ["M9", 201.8, 367.5], ["M9", 201.8, 369.2], ["M9", 201.8, 370.9], ["M9", 201.8, 372.6], ["M9", 201.8, 374.3], ["M9", 207.2, 365.8], ["M9", 207.2, 367.5], ["M9", 207.2, 369.2], ["M9", 207.2, 370.9], ["M9", 207.2, 372.6], ["M9", 196.4, 403.6], ["M9", 196.4, 405.3], ["M9", 196.4, 407.0], ["M9", 196.4, 408.7], ["M9", 196.4, 410.4], ["M9", 201.8, 401.9], ["M9", 201.8, 403.6], ["M9", 201.8, 405.3], ["M9", 201.8, 407.0], ["M9", 201.8, 408.7], ["M9", 201.8, 410.4], ["M9", 207.2, 403.6], ["M9", 207.2, 405.3], ["M9", 207.2, 407.0], ["M9", 207.2, 408.7], ["M9", 207.2, 410.4]]

# The ECO starts from the signed-off base layout, whose tree, pins and outline stay as they are. The
# placement item would name a moved macro only among every cell that legalization shifted, so it is
# left out here, and scripts/eco_changes.py (make eco-changes-LEVEL) fails on a moved macro instead.
[frozen]
start = "$root/reasm_engine/layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of the top's own instances added, resized, swapped or moved, over the base's placed cells
# (the ECO's, less those added, plus those removed). The frozen check counts a Vt swap as a resize,
# a flip as a move, and a cell that is both resized and moved twice, and leaves fill out. The count
# of placed cells comes from the placement check, which must run with this one.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
