[[mode]]
name = "func"
sdc = ["constraints/eoc_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_quadrant_shift.sdc"]

# port budgets, derived from the top's register stages
[[timing.port]]
name = ["mx_valid", "mx_data"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["mx_ready"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["rst_n", "bx_count", "bx_start", "trig_valid", "trig_tag", "cfg_latency", "cfg_window",
        "bist_active", "bist_clear", "bist_write", "bist_read", "bist_addr", "bist_pattern"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["out_valid", "out_data", "out_start", "bist_pass"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["out_ready"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the quadrant has no reset synchronizer or clamp for scan_mode to bypass, and keeps the pin so that every level has the same test controls"

[[allow]]
what = "unread_input"
names = ["mx_data[21]", "mx_data[22]", "mx_data[53]", "mx_data[54]", "mx_data[85]", "mx_data[86]", "mx_data[117]", "mx_data[118]"]
reason = "column[7:6] of a hit names the quadrant, which the stored word leaves out and the frame's section header restores"
