# Terceira-ENC sign-off configuration
include = "signoff/terceira_enc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/LANES5/terceira_enc.synth.v"
def = "build/flow/final/6_final.def"
gds = "build/flow/final/6_final.gds"

# Functional mode, scan held off
[[mode]]
name = "func"
sdc = ["constraints/terceira_enc.sdc"]
vars = { SIGNOFF_MODE = "func" }

# Scan shift, only test_mode held
[[mode]]
name = "shift"
sdc = ["constraints/terceira_enc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL holds the ports with scan_out tied low"
