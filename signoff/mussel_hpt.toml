# ==============================================================================
# mussel_hpt.toml : sign-off configuration of the Mussel-HPT block
# ==============================================================================

include  = "signoff/mussel_hpt.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Macros, with the project's plain-write models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Long count
# ------------------------------------------------------------------------------

# The table run with 2^19 invalidation broadcasts, which bit 19 of the held
# invalidation count needs. It takes over a minute on the RTL, more than
# every main run together may, so it runs here, for coverage and mutants.
[[extra_bench]]
top      = "mussel_hpt_tb"
files    = ["tb/hpt_reference_model.sv", "tb/mussel_hpt_tb.sv"]
plusargs = ["+test=table +invalidation_stretch"]

# ------------------------------------------------------------------------------
# Test logic that the flow adds
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { test_mode = 0, scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops and chains are stitched by the flow after synthesis. test_mode and scan_enable are static and low in the functional modes."

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "The slave takes IDLE and BUSY alike as no transfer, and NONSEQ and SEQ alike as a transfer, so only htrans[1] is read."

# ------------------------------------------------------------------------------
# Scan ports in the functional modes
# ------------------------------------------------------------------------------

# scan_in and scan_out are timed in func and bist only so that no port is left
# unconstrained. They carry no functional data, so half a core period is
# given to each side.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
modes  = ["func", "bist", "capture"]
reason = "Each reset pin reaches only two-flop synchronizers, one in its own domain and one in the other (u_core_reset_sync, u_core_reset_to_bus_sync, u_bus_reset_sync, u_bus_reset_to_core_sync). Their outputs are synchronous resets, because no scan flop of the kit has an asynchronous reset. In capture every synchronizer runs on group_clk0 and keeps its structure."

# Handshake levels
[[crossing]]
scheme = "synchronizer"
from   = ["u_ahb_registers.config_request*", "u_ahb_registers.snapshot_request*", "u_ahb_registers.bist_request*",
          "u_ahb_registers.config_acknowledge*", "u_ahb_registers.snapshot_acknowledge*", "u_ahb_registers.bist_acknowledge*"]
reason = "Configuration, counter snapshot and BIST each cross as a four-phase request and acknowledge. Every level changes once per phase and is taken by its own two-flop synchronizer in the receiving domain."

# Held words, hclk to core_clk
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.hold_lookup_enable*", "u_ahb_registers.hold_prefetch_enable*", "u_ahb_registers.hold_retry_limit*", "u_ahb_registers.hold_table_size*",
          "u_ahb_registers.hold_table_changed*", "u_ahb_registers.hold_table_base*", "u_ahb_registers.hold_seed*"]
reason = "The hold registers change only while their request is low and stay unchanged until the acknowledge has been seen low. The config_* registers, config_retry_limit among them, load only on config_capture, which follows u_config_request_sync, and bist_seed_low and bist_seed_high only on bist_launch, which follows u_bist_request_sync."

# Held counts and BIST results, core_clk to hclk
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.event_counter*held*", "u_ahb_registers.bist_result_hold*", "u_ahb_registers.bist_abandoned_hold*"]
reason = "The held counts are written one cycle before snapshot_acknowledge rises and stay unchanged until the next request. The copied registers are clocked through u_count_gate_0 to u_count_gate_3, whose enable follows u_snapshot_acknowledge_sync. bist_result_hold and bist_abandoned_hold are written before bist_acknowledge rises and are read in the hclk domain only by bist_report, which follows u_bist_acknowledge_sync."

# ------------------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/mussel_hpt.lef"
built     = "build/handoff/mussel_hpt.lef"

[[rebuilt]]
committed = "handoff/mussel_hpt_pins.txt"
built     = "build/handoff/mussel_hpt_pins.txt"

[[rebuilt]]
committed = "handoff/mussel_hpt_*.sdc"
built     = "build/handoff/mussel_hpt_*.sdc"

# ------------------------------------------------------------------------------
# Power and static IR drop
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "prefetch_window_start_ns"
to_ns    = "prefetch_window_end_ns"

# Each bump is a 20 um square pad over the M8 and M9 mesh. VDD pads are
# centred at x = 22.91 + 50i, y = 16.66 + 50j, and VSS pads sit 25 um further
# in x and y. An M9 strap joins the grid only through its vias to M8, so each
# pad is given as the nine via sites of its own rail that lie wholly inside
# it, three M9 straps by three M8 straps. The points follow the strap offsets
# of flow/pdn.tcl and the die of the placed database.
[power.sources]
VDD = [
    ["M9",  15.10,   8.85], ["M9",  21.35,   8.85], ["M9",  27.60,   8.85],
    ["M9",  15.10,  15.10], ["M9",  21.35,  15.10], ["M9",  27.60,  15.10],
    ["M9",  15.10,  21.35], ["M9",  21.35,  21.35], ["M9",  27.60,  21.35],
    ["M9",  65.10,   8.85], ["M9",  71.35,   8.85], ["M9",  77.60,   8.85],
    ["M9",  65.10,  15.10], ["M9",  71.35,  15.10], ["M9",  77.60,  15.10],
    ["M9",  65.10,  21.35], ["M9",  71.35,  21.35], ["M9",  77.60,  21.35],
    ["M9", 115.10,   8.85], ["M9", 121.35,   8.85], ["M9", 127.60,   8.85],
    ["M9", 115.10,  15.10], ["M9", 121.35,  15.10], ["M9", 127.60,  15.10],
    ["M9", 115.10,  21.35], ["M9", 121.35,  21.35], ["M9", 127.60,  21.35],
    ["M9", 165.10,   8.85], ["M9", 171.35,   8.85], ["M9", 177.60,   8.85],
    ["M9", 165.10,  15.10], ["M9", 171.35,  15.10], ["M9", 177.60,  15.10],
    ["M9", 165.10,  21.35], ["M9", 171.35,  21.35], ["M9", 177.60,  21.35],
    ["M9", 215.10,   8.85], ["M9", 221.35,   8.85], ["M9", 227.60,   8.85],
    ["M9", 215.10,  15.10], ["M9", 221.35,  15.10], ["M9", 227.60,  15.10],
    ["M9", 215.10,  21.35], ["M9", 221.35,  21.35], ["M9", 227.60,  21.35],
    ["M9",  15.10,  58.85], ["M9",  21.35,  58.85], ["M9",  27.60,  58.85],
    ["M9",  15.10,  65.10], ["M9",  21.35,  65.10], ["M9",  27.60,  65.10],
    ["M9",  15.10,  71.35], ["M9",  21.35,  71.35], ["M9",  27.60,  71.35],
    ["M9",  65.10,  58.85], ["M9",  71.35,  58.85], ["M9",  77.60,  58.85],
    ["M9",  65.10,  65.10], ["M9",  71.35,  65.10], ["M9",  77.60,  65.10],
    ["M9",  65.10,  71.35], ["M9",  71.35,  71.35], ["M9",  77.60,  71.35],
    ["M9", 115.10,  58.85], ["M9", 121.35,  58.85], ["M9", 127.60,  58.85],
    ["M9", 115.10,  65.10], ["M9", 121.35,  65.10], ["M9", 127.60,  65.10],
    ["M9", 115.10,  71.35], ["M9", 121.35,  71.35], ["M9", 127.60,  71.35],
    ["M9", 165.10,  58.85], ["M9", 171.35,  58.85], ["M9", 177.60,  58.85],
    ["M9", 165.10,  65.10], ["M9", 171.35,  65.10], ["M9", 177.60,  65.10],
    ["M9", 165.10,  71.35], ["M9", 171.35,  71.35], ["M9", 177.60,  71.35],
    ["M9", 215.10,  58.85], ["M9", 221.35,  58.85], ["M9", 227.60,  58.85],
    ["M9", 215.10,  65.10], ["M9", 221.35,  65.10], ["M9", 227.60,  65.10],
    ["M9", 215.10,  71.35], ["M9", 221.35,  71.35], ["M9", 227.60,  71.35],
    ["M9",  15.10, 108.85], ["M9",  21.35, 108.85], ["M9",  27.60, 108.85],
    ["M9",  15.10, 115.10], ["M9",  21.35, 115.10], ["M9",  27.60, 115.10],
    ["M9",  15.10, 121.35], ["M9",  21.35, 121.35], ["M9",  27.60, 121.35],
    ["M9",  65.10, 108.85], ["M9",  71.35, 108.85], ["M9",  77.60, 108.85],
    ["M9",  65.10, 115.10], ["M9",  71.35, 115.10], ["M9",  77.60, 115.10],
    ["M9",  65.10, 121.35], ["M9",  71.35, 121.35], ["M9",  77.60, 121.35],
    ["M9", 115.10, 108.85], ["M9", 121.35, 108.85], ["M9", 127.60, 108.85],
    ["M9", 115.10, 115.10], ["M9", 121.35, 115.10], ["M9", 127.60, 115.10],
    ["M9", 115.10, 121.35], ["M9", 121.35, 121.35], ["M9", 127.60, 121.35],
    ["M9", 165.10, 108.85], ["M9", 171.35, 108.85], ["M9", 177.60, 108.85],
    ["M9", 165.10, 115.10], ["M9", 171.35, 115.10], ["M9", 177.60, 115.10],
    ["M9", 165.10, 121.35], ["M9", 171.35, 121.35], ["M9", 177.60, 121.35],
    ["M9", 215.10, 108.85], ["M9", 221.35, 108.85], ["M9", 227.60, 108.85],
    ["M9", 215.10, 115.10], ["M9", 221.35, 115.10], ["M9", 227.60, 115.10],
    ["M9", 215.10, 121.35], ["M9", 221.35, 121.35], ["M9", 227.60, 121.35],
]
VSS = [
    ["M9",  43.22,  36.97], ["M9",  49.47,  36.97], ["M9",  55.72,  36.97],
    ["M9",  43.22,  43.22], ["M9",  49.47,  43.22], ["M9",  55.72,  43.22],
    ["M9",  43.22,  49.47], ["M9",  49.47,  49.47], ["M9",  55.72,  49.47],
    ["M9",  93.22,  36.97], ["M9",  99.47,  36.97], ["M9", 105.72,  36.97],
    ["M9",  93.22,  43.22], ["M9",  99.47,  43.22], ["M9", 105.72,  43.22],
    ["M9",  93.22,  49.47], ["M9",  99.47,  49.47], ["M9", 105.72,  49.47],
    ["M9", 143.22,  36.97], ["M9", 149.47,  36.97], ["M9", 155.72,  36.97],
    ["M9", 143.22,  43.22], ["M9", 149.47,  43.22], ["M9", 155.72,  43.22],
    ["M9", 143.22,  49.47], ["M9", 149.47,  49.47], ["M9", 155.72,  49.47],
    ["M9", 193.22,  36.97], ["M9", 199.47,  36.97], ["M9", 205.72,  36.97],
    ["M9", 193.22,  43.22], ["M9", 199.47,  43.22], ["M9", 205.72,  43.22],
    ["M9", 193.22,  49.47], ["M9", 199.47,  49.47], ["M9", 205.72,  49.47],
    ["M9",  43.22,  86.97], ["M9",  49.47,  86.97], ["M9",  55.72,  86.97],
    ["M9",  43.22,  93.22], ["M9",  49.47,  93.22], ["M9",  55.72,  93.22],
    ["M9",  43.22,  99.47], ["M9",  49.47,  99.47], ["M9",  55.72,  99.47],
    ["M9",  93.22,  86.97], ["M9",  99.47,  86.97], ["M9", 105.72,  86.97],
    ["M9",  93.22,  93.22], ["M9",  99.47,  93.22], ["M9", 105.72,  93.22],
    ["M9",  93.22,  99.47], ["M9",  99.47,  99.47], ["M9", 105.72,  99.47],
    ["M9", 143.22,  86.97], ["M9", 149.47,  86.97], ["M9", 155.72,  86.97],
    ["M9", 143.22,  93.22], ["M9", 149.47,  93.22], ["M9", 155.72,  93.22],
    ["M9", 143.22,  99.47], ["M9", 149.47,  99.47], ["M9", 155.72,  99.47],
    ["M9", 193.22,  86.97], ["M9", 199.47,  86.97], ["M9", 205.72,  86.97],
    ["M9", 193.22,  93.22], ["M9", 199.47,  93.22], ["M9", 205.72,  93.22],
    ["M9", 193.22,  99.47], ["M9", 199.47,  99.47], ["M9", 205.72,  99.47],
    ["M9",  43.22, 136.97], ["M9",  49.47, 136.97], ["M9",  55.72, 136.97],
    ["M9",  43.22, 143.22], ["M9",  49.47, 143.22], ["M9",  55.72, 143.22],
    ["M9",  43.22, 149.47], ["M9",  49.47, 149.47], ["M9",  55.72, 149.47],
    ["M9",  93.22, 136.97], ["M9",  99.47, 136.97], ["M9", 105.72, 136.97],
    ["M9",  93.22, 143.22], ["M9",  99.47, 143.22], ["M9", 105.72, 143.22],
    ["M9",  93.22, 149.47], ["M9",  99.47, 149.47], ["M9", 105.72, 149.47],
    ["M9", 143.22, 136.97], ["M9", 149.47, 136.97], ["M9", 155.72, 136.97],
    ["M9", 143.22, 143.22], ["M9", 149.47, 143.22], ["M9", 155.72, 143.22],
    ["M9", 143.22, 149.47], ["M9", 149.47, 149.47], ["M9", 155.72, 149.47],
    ["M9", 193.22, 136.97], ["M9", 199.47, 136.97], ["M9", 205.72, 136.97],
    ["M9", 193.22, 143.22], ["M9", 199.47, 143.22], ["M9", 205.72, 143.22],
    ["M9", 193.22, 149.47], ["M9", 199.47, 149.47], ["M9", 205.72, 149.47],
]
