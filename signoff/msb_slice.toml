# -----------------------------------------------------------------------------
# msb_slice.toml : sign-off configuration of the slice partition
# -----------------------------------------------------------------------------
include = "signoff/msb_slice.limits.toml"
design  = "designs/msb_slice.json"

[files]
synth = "build/flow/msb_slice/synth/msb_slice.v"
def   = "build/flow/msb_slice/final.def"
gds   = "build/flow/msb_slice/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/msb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msb_slice.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

# The top's macros stand only in the bench, which runs the whole top
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# =============================================================================
# Power
# =============================================================================
[power]
workload = "test=workload"

# =============================================================================
# Port budgets
# =============================================================================
# Half the period on each side of the slice boundary, derived from the top's
# register-to-register paths in the Floorplan and Budgets document.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# =============================================================================
# Committed views
# =============================================================================
# The slice's LEF abstract that the top reads is copied into views/ from
# make slice-views. Its timing views are written from this run's
# parasitics, so the top's configuration holds them. The pin table is
# written again from the routed DEF by make pin-tables.
[[rebuilt]]
committed = "views/msb_slice/msb_slice.lef"
built     = "build/flow/msb_slice_views/msb_slice.lef"

[[rebuilt]]
committed = "flow/msb_slice/pins.csv"
built     = "build/pin_tables/msb_slice/pins.csv"
