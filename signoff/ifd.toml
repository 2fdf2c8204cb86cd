include = "signoff/ifd.limits.toml"
design = "design.json"

[files]
synth = "build/ifd/synth.v"
def = "build/ifd/final.def"
gds = "build/ifd/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ifd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifd_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "reset pins, each through the two-flop reset synchronizer of its own domain"

# PORTS BEYOND THE LOCKED LIMITS
# The scan ports get a quarter of their chain's clock period in each mode (the specification's scan budget),
# and in shift the functional ports keep their functional budgets.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 1.62]
output_ns = [0.0, 1.62]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["chn_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# REGISTER PORT CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_request*", "u_regs.cross_ack*", "u_core_reset_sync.rst*"]
reason = "the handshake's request and acknowledge levels and the core's ready level, each a single level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_we*", "u_reg_port.cross_addr*", "u_reg_port.cross_wdata*", "u_regs.cross_rdata*"]
reason = "held fields and read data, loaded only while the other side's level is low and read once the level has crossed"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has more than 24 writable bits, so the register port holds only reg_wdata[23:0]"
