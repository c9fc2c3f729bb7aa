# -----------------------------------------------------------------------------
# tungsten_msb.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/tungsten_msb.limits.toml"
design  = "designs/tungsten_msb.json"

[files]
synth = "build/flow/tungsten_msb/synth/tungsten_msb.v"
def   = "build/flow/tungsten_msb/final.def"
gds   = "build/flow/tungsten_msb/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tungsten_msb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tungsten_msb.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "msb_slice"
lef  = "build/flow/msb_slice_views/msb_slice.lef"
gds  = "build/flow/msb_slice/final.gds"
lib  = { slow = "build/flow/msb_slice_views/msb_slice_SS.lib", typical = "build/flow/msb_slice_views/msb_slice_TT.lib", fast = "build/flow/msb_slice_views/msb_slice_FF.lib" }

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
