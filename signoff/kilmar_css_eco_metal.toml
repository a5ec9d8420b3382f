# =============================================================================
# kilmar_css_eco_metal.toml
# Sign-off configuration of the metal-only leaky revision
# =============================================================================

include = "signoff/kilmar_css_eco_metal.limits.toml"
design = "eco/kilmar_css_eco.json"
patience = 4

# The routed base layout whose spares the change took
[vars]
base_dir = "build/flow"

[files]
synth = "build/leaky/synth/kilmar_css.v"
def   = "build/eco_metal/7_metal.def"
gds   = "build/eco_metal/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["build/leaky/src/constraints/kilmar_css_func.sdc"]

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

# Power over the sustained workload's figure window
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# Inputs that the AHB-Lite slave does not need
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are served as single transfers and protection is not checked; HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which get the same zero-wait OKAY"

# Crossings between clk_sample and clk_fabric, and the resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.acknowledge_toggle", "u_config_cdc.request_toggle", "u_credit_cdc.toggle",
          "u_event_cdc.toggle", "u_row_cdc.read_gray", "u_row_cdc.write_gray"]
reason = "toggles of the handshakes and the Gray-coded pointers of the word FIFO, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.leaky"]
to     = ["u_ionogram.u_leaky_sync.stage1_q"]
reason = "CTRL.LEAKY is a static control bit of the fabric domain, taken into the sample domain by the ionogram's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_sample_n"]
to     = ["u_sample_reset.u_sync.stage1_q", "u_sample_reset.u_sync.stage2_q"]
reason = "asserted asynchronously, released through the sample domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_fabric_reset.u_sync.stage1_q", "u_fabric_reset.u_sync.stage2_q"]
reason = "asserted asynchronously, released through the fabric domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_fabric_reset.u_sync.stage2_q", "u_sample_reset.u_sync.stage2_q"]
reason = "each half of a crossing is cleared from a synchronized copy of the other domain's reset"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.response_held"]
to     = ["u_host.hrdata_q"]
reason = "the response word stays held until the acknowledge toggle, synchronized into the fabric domain, enables its capture"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.request_held"]
to     = ["u_config_cdc.target_request"]
reason = "the request word stays held until the request toggle, synchronized into the sample domain, enables its capture"

[[crossing]]
scheme = "qualified"
from   = ["u_row_cdc.storage"]
reason = "a FIFO word is read only behind the synchronized write pointer, which passes it after the word is written"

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

# Every cell of the change is a spare of the base, so only metal and via
# masks change. The clock tree names its sinks, and the three spare
# flip-flops that the change takes are renamed after its registers.
[frozen]
start  = "$base_dir/6_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
except = ["spare_pool_host_8_sdfrbpq_1", "u_host.leaky$_DFF_PP0_",
          "spare_pool_iono_28_sdfrbpq_1", "u_ionogram.u_leaky_sync.stage1_q$_DFF_PP0_",
          "spare_pool_iono_14_sdfrbpq_1", "u_ionogram.u_leaky_sync.stage2_q$_DFF_PP0_"]
reason = "spare_pool_host_8_sdfrbpq_1 on the control register's clock gate becomes u_host.leaky, and spare_pool_iono_28_sdfrbpq_1 and spare_pool_iono_14_sdfrbpq_1 on clk_sample become the first and second stage of u_ionogram.u_leaky_sync, each renamed after the register of the resynthesized netlist. Each keeps its clock leaf, master and place, so the tree sees a sink leave under the spare's name and come back under the register's. make check-metal-size holds every cell, renamed ones included, to its master and place"

# Hand-off views, committed and rebuilt by make views-eco-metal
[[rebuilt]]
committed = "views/eco_metal/*.lef"
built     = "build/handoff/eco_metal/*.lef"

[[rebuilt]]
committed = "views/eco_metal/*.lib"
built     = "build/handoff/eco_metal/*.lib"

[[rebuilt]]
committed = "views/eco_metal/*.sdc"
built     = "build/handoff/eco_metal/*.sdc"
