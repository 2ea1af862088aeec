# Pepino-RFC, flat, one level
include = "signoff/pepino_rfc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pepino_rfc/1_synth.v"
def = "build/pepino_rfc/6_final.def"
gds = "build/pepino_rfc/6_final.gds"

# Restricted library, built by library/make_library.tcl
[[corner]]
name = "SS"
lib = ["build/lib/*_SS_restricted.lib"]

[[corner]]
name = "TT"
lib = ["build/lib/*_TT_restricted.lib"]

[[corner]]
name = "FF"
lib = ["build/lib/*_FF_restricted.lib"]

[[mode]]
name = "func"
sdc = ["constraints/pepino_rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pepino_rfc_shift.sdc"]

# The kit ships no model of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
