# =============================================================================
# kilmar_css.toml
# Sign-off configuration of the flat block
# =============================================================================

include = "signoff/kilmar_css.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/kilmar_css.v"
def   = "build/flow/5_route.def"
gds   = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kilmar_css_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kilmar_css_shift.sdc"]

# Port drivers, loads and the budgets that the locked limits leave open
[[timing.port]]
name     = ["*"]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = ["scan_*"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = ["smp_*"]
modes    = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["irq"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan is inserted by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"
