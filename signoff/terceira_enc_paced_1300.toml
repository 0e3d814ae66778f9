# Terceira-ENC power at the sensor's pace at the 1.3 GHz grade
include = "signoff/terceira_enc_1300.limits.toml"
design = "build/paced/design_1300.json"

[vars]
final = "build/flow/final"
netlist = "build/synth/LANES5"
run = "paced"

[files]
synth = "$netlist/terceira_enc.synth.v"
def = "$final/6_final.def"
gds = "$final/6_final.gds"

# Run of the paced bench (-D run=idle_enabled or idle_disabled), counted over
# the window that the run prints, so the configuration is left out
[power]
workload = "test=$run"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# Power at the sensor's pace at SS within the paced goal of the 1.1534 GHz
# grade, the block's paced budget at either grade
[[goal]]
figure = "power_mw"
max = 35.65

# Functional mode, scan held off
[[mode]]
name = "func"
sdc = ["constraints/terceira_enc.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD_PS = "769" }

# Scan shift, only test_mode held
[[mode]]
name = "shift"
sdc = ["constraints/terceira_enc.sdc"]
vars = { SIGNOFF_MODE = "shift", CORE_PERIOD_PS = "769" }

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

# Scan ports outside shift: the tester holds them, and the stream's budget
# keeps the chain ends timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells an active transfer (NONSEQ or SEQ) from IDLE and BUSY; the slave serves NONSEQ and SEQ alike, so htrans[0] carries nothing it needs"

# Handshake between the fabric and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hs_req", "u_core_regs.hs_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_write", "u_ahb.hs_wdata", "u_ahb.hs_addr"]
to = ["u_core_regs.command_write", "u_core_regs.command_data", "u_core_regs.command_addr"]
reason = "request fields held from before the request rises until the acknowledge is seen; the core loads them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.hs_rdata"]
to = ["u_ahb.hrdata"]
reason = "read data held from before the acknowledge rises until the request falls; the fabric side takes it when its synchronized acknowledge rises"

# Resets, each through a two-flop synchronizer of its domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.stage1", "u_rst_sync_core_h.stage1"]
modes = ["func"]
reason = "the core reset enters the core domain and the fabric domain only through their own two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rst_sync_fabric.stage1"]
modes = ["func"]
reason = "the fabric reset enters the fabric domain only through its two-flop synchronizer"

# Scan shift bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift test_mode bypasses the reset synchronizers, so the tester drives both resets straight into both domains while the clocks are stopped between patterns"
