[[mode]]
name = "func"
sdc = ["constraints/recife_eoc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/recife_eoc_shift.sdc"]

# the functional budgets hold in shift too
[[timing.port]]
name = ["mx_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["ttc_*"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# shift bypasses the reset synchronizers, so the resets are taken on the reason alone there
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "scan_mode connects both resets straight to the reset pins, and the tester holds them inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asserted asynchronously and released through eoc_reset_sync in the clock domain of each"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.settings_request", "u_apb_regs.status_request", "u_apb_regs.settings_ack",
        "u_apb_regs.status_ack", "u_apb_regs.clk_running"]
reason = "request and acknowledge levels of the settings and status handshakes, and the clk side's running flag, each through a two-stage eoc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.settings_hold", "u_apb_regs.status_select", "u_apb_regs.status_hold"]
reason = "held stable while the request is pending and loaded on the far side only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement, which also replaces the tie-low on scan_out"
