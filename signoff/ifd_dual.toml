include = "signoff/ifd_dual.limits.toml"
design = "designs/ifd_dual.json"

[files]
synth = "build/ifd_dual/synth.v"
def = "build/ifd_dual/final.def"
gds = "build/ifd_dual/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The rotation unit, hardened once and placed twice
[[macro]]
name = "ifd_rotation_unit"
lef = "build/ifd_rotation_unit/views/ifd_rotation_unit.lef"
gds = "build/ifd_rotation_unit/final.gds"
lib = { slow = "build/ifd_rotation_unit/views/ifd_rotation_unit_slow.lib", typical = "build/ifd_rotation_unit/views/ifd_rotation_unit_typ.lib", fast = "build/ifd_rotation_unit/views/ifd_rotation_unit_fast.lib" }

# POWER GOALS
# The project's own budget for the derivative at its own workload, typical corner (specification, section
# Two-unit derivative: power). Each rotation unit counts with the power of its own run, so the clock goal holds
# the top's tree and gates alone.
[[goal]]
figure = "power_mw"
max = 121

[[goal]]
figure = "clock_power_mw"
max = 16.4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ifd_dual_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifd_dual_shift.sdc"]

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "reset pins, each through the two-flop reset synchronizer of its own domain"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has more than 24 writable bits, so the register port holds only reg_wdata[23:0]"

[[allow]]
what = "unread_input"
names = ["chn_data[197]", "chn_data[198]", "chn_data[199]"]
reason = "the vector format reserves these bits, and the specification says the block ignores them"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test mode has no function beyond scan_en in this block: the clock gates take their test enable from scan_en, and the resets are synchronous, so shift needs no reset bypass"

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
input_ns = [0.0, 1.47]
output_ns = [0.0, 1.47]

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
