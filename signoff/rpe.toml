# ----------------------------------------------------------------------------
# rpe.toml: sign-off configuration of the evaluator
# ----------------------------------------------------------------------------

include  = "signoff/rpe.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/rpe_top.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpe_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rpe_mbist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
