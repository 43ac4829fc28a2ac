# ==============================================================================
# mussel_hpt.toml : sign-off configuration of the Mussel-HPT block
# ==============================================================================

include = "signoff/mussel_hpt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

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
# Test logic that the flow adds
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { test_mode = 0, scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops and chains are stitched by the flow after synthesis. test_mode and scan_enable are static and low in the functional modes."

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
