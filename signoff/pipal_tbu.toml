include = "signoff/pipal_tbu.limits.toml"
design = "design.json"

# The build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build"

[files]
synth = "$build/pipal_tbu/synth/1_synth.v"
odb = "$build/pipal_tbu/final/final.odb"
gds = "$build/pipal_tbu/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/common.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/common.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at once and released through tbu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_req*", "u_cfg_regs.cross_ack*", "u_core_reset_sync.stage2*"]
reason = "register-port request and acknowledge, and the core reset as the register port sees it, each through a tbu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cross_we*", "u_cfg_port.cross_addr*", "u_cfg_port.cross_wdata*", "u_cfg_regs.cross_err*", "u_cfg_regs.cross_rdata*"]
reason = "held by the four-phase handshake and taken only after the synchronized request or acknowledge rises"

# Scan shift keeps the functional port delays of the mission mode
[[timing.port]]
name = ["s0_ar_*", "s0_aw_*", "s1_ar_*", "s1_aw_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["m0_ar_*", "m0_aw_*", "m1_ar_*", "m1_aw_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["rsp0_*", "rsp1_*"]
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ltx_*", "lrx_*"]
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan ports and test controls, 40% of their clock's period in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
