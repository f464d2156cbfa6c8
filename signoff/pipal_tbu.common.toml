# Pipal-TBU sign-off settings shared by revisions A0 and B0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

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

# Register read data bits that no register drives: INFO holds 0x5442 in
# [31:16], and no other field reaches bits 20 to 30
[[allow]]
what = "constant_output"
names = [
  "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[24]",
  "cfg_rdata[25]", "cfg_rdata[27]", "cfg_rdata[29]"
]
reason = "cfg_rdata bits 20, 21, 23, 24, 25, 27 and 29 read as zero in every register (interface, section Registers)"

# Transmit slot bits below the lowest field, and the type's upper bits
[[allow]]
what = "constant_output"
names = [
  "ltx_flit[0]", "ltx_flit[1]", "ltx_flit[2]", "ltx_flit[3]", "ltx_flit[4]",
  "ltx_flit[5]", "ltx_flit[6]", "ltx_flit[7]", "ltx_flit[8]", "ltx_flit[9]",
  "ltx_flit[10]", "ltx_flit[11]", "ltx_flit[12]", "ltx_flit[13]",
  "ltx_flit[14]", "ltx_flit[15]", "ltx_flit[16]", "ltx_flit[17]",
  "ltx_flit[18]", "ltx_flit[19]", "ltx_flit[20]", "ltx_flit[21]",
  "ltx_flit[22]", "ltx_flit[23]", "ltx_flit[24]", "ltx_flit[25]",
  "ltx_flit[26]", "ltx_flit[27]", "ltx_flit[28]", "ltx_flit[29]",
  "ltx_flit[30]", "ltx_flit[31]", "ltx_flit[32]", "ltx_flit[33]",
  "ltx_flit[34]", "ltx_flit[35]", "ltx_flit[36]", "ltx_flit[37]",
  "ltx_flit[38]", "ltx_flit[39]", "ltx_flit[40]", "ltx_flit[41]",
  "ltx_flit[42]", "ltx_flit[43]", "ltx_flit[44]", "ltx_flit[126]",
  "ltx_flit[127]", "ltx_flit[128]", "ltx_flit[129]", "ltx_flit[130]",
  "ltx_flit[131]", "ltx_flit[132]", "ltx_flit[133]", "ltx_flit[134]",
  "ltx_flit[135]", "ltx_flit[136]", "ltx_flit[137]", "ltx_flit[138]",
  "ltx_flit[139]", "ltx_flit[140]", "ltx_flit[141]", "ltx_flit[142]",
  "ltx_flit[143]", "ltx_flit[144]", "ltx_flit[145]", "ltx_flit[146]",
  "ltx_flit[147]", "ltx_flit[148]", "ltx_flit[149]", "ltx_flit[150]",
  "ltx_flit[151]", "ltx_flit[152]", "ltx_flit[153]", "ltx_flit[154]",
  "ltx_flit[155]", "ltx_flit[156]", "ltx_flit[157]", "ltx_flit[158]",
  "ltx_flit[159]", "ltx_flit[160]", "ltx_flit[161]", "ltx_flit[162]",
  "ltx_flit[163]", "ltx_flit[164]", "ltx_flit[165]", "ltx_flit[166]",
  "ltx_flit[167]", "ltx_flit[168]", "ltx_flit[169]", "ltx_flit[170]",
  "ltx_flit[171]", "ltx_flit[172]", "ltx_flit[254]", "ltx_flit[255]"
]
reason = "the block sends types 1 to 3 only, and no message it sends has a field in slot bits [44:0] (specification, section Link), so those bits and the top two type bits of each slot are zero"

# Register write data bits that no field takes
[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"
]
reason = "no register has a writable field in cfg_wdata bits 20 to 30 (interface, section Registers)"

# Receive slot bits below the lowest field
[[allow]]
what = "unread_input"
names = [
  "lrx_flit[0]", "lrx_flit[1]", "lrx_flit[2]", "lrx_flit[3]", "lrx_flit[4]",
  "lrx_flit[5]", "lrx_flit[6]", "lrx_flit[7]", "lrx_flit[8]", "lrx_flit[9]",
  "lrx_flit[10]", "lrx_flit[11]", "lrx_flit[12]", "lrx_flit[13]",
  "lrx_flit[14]", "lrx_flit[15]", "lrx_flit[16]", "lrx_flit[17]",
  "lrx_flit[18]", "lrx_flit[19]", "lrx_flit[20]", "lrx_flit[21]",
  "lrx_flit[22]", "lrx_flit[23]", "lrx_flit[24]", "lrx_flit[25]",
  "lrx_flit[26]", "lrx_flit[27]", "lrx_flit[28]", "lrx_flit[29]",
  "lrx_flit[30]", "lrx_flit[31]", "lrx_flit[32]", "lrx_flit[33]",
  "lrx_flit[34]", "lrx_flit[35]", "lrx_flit[36]", "lrx_flit[37]",
  "lrx_flit[38]", "lrx_flit[39]", "lrx_flit[40]", "lrx_flit[41]",
  "lrx_flit[42]", "lrx_flit[43]", "lrx_flit[44]", "lrx_flit[45]",
  "lrx_flit[46]", "lrx_flit[47]", "lrx_flit[48]", "lrx_flit[128]",
  "lrx_flit[129]", "lrx_flit[130]", "lrx_flit[131]", "lrx_flit[132]",
  "lrx_flit[133]", "lrx_flit[134]", "lrx_flit[135]", "lrx_flit[136]",
  "lrx_flit[137]", "lrx_flit[138]", "lrx_flit[139]", "lrx_flit[140]",
  "lrx_flit[141]", "lrx_flit[142]", "lrx_flit[143]", "lrx_flit[144]",
  "lrx_flit[145]", "lrx_flit[146]", "lrx_flit[147]", "lrx_flit[148]",
  "lrx_flit[149]", "lrx_flit[150]", "lrx_flit[151]", "lrx_flit[152]",
  "lrx_flit[153]", "lrx_flit[154]", "lrx_flit[155]", "lrx_flit[156]",
  "lrx_flit[157]", "lrx_flit[158]", "lrx_flit[159]", "lrx_flit[160]",
  "lrx_flit[161]", "lrx_flit[162]", "lrx_flit[163]", "lrx_flit[164]",
  "lrx_flit[165]", "lrx_flit[166]", "lrx_flit[167]", "lrx_flit[168]",
  "lrx_flit[169]", "lrx_flit[170]", "lrx_flit[171]", "lrx_flit[172]",
  "lrx_flit[173]", "lrx_flit[174]", "lrx_flit[175]", "lrx_flit[176]"
]
reason = "no message from the SMMU has a field in slot bits [48:0] (specification, section Link), so the block reads neither slot's low 49 bits"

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
