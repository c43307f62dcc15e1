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
gds = "build/reasm_slice/layout/final.gds"
lib = { slow = "build/reasm_slice/views/reasm_slice_ss.lib", typical = "build/reasm_slice/views/reasm_slice_tt.lib", fast = "build/reasm_slice/views/reasm_slice_ff.lib" }

[[macro]]
name = "reasm_delivery"
lef = "build/reasm_delivery/views/reasm_delivery.lef"
gds = "build/reasm_delivery/layout/final.gds"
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
to = ["u_reset_pipe.u_sync"]
modes = ["func"]
reason = "asserted asynchronously at the port and synchronized in the core domain before distribution"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_reset_sync"]
modes = ["func"]
reason = "asserted asynchronously at the port and synchronized in the AHB domain"

# request and acknowledge of the policy table and the counter snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.table_request"]
to = ["u_policy_table.u_request_sync"]
reason = "level request of a policy table transfer, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_policy_table.table_acknowledge"]
to = ["u_ahb.u_table_ack_sync"]
reason = "level acknowledge of a policy table transfer, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.snapshot_request"]
to = ["u_counters.u_request_sync"]
reason = "level request of a counter snapshot, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_acknowledge"]
to = ["u_ahb.u_snapshot_ack_sync"]
reason = "level acknowledge of a counter snapshot, held until the request falls"

# core status seen by the AHB registers
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_pipe.g_copy[6].copy"]
to = ["u_ahb.u_core_up_sync"]
reason = "core domain out of reset, a level that changes only at a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_policy_table.table_loaded"]
to = ["u_ahb.u_core_ready_sync"]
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
to = ["u_counters.count", "u_counters.flags"]
gated_by = ["u_counters.u_request_sync"]
reason = "clear bit held with the snapshot request; read only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_counts", "u_counters.snapshot_flags"]
to = ["u_ahb.ahb_hrdata"]
gated_by = ["u_ahb.u_snapshot_ack_sync"]
reason = "held snapshot, read over AHB only while snapshot_valid (set from the synchronized acknowledge) shows no snapshot under way"
