include = "signoff/ifd_rotation_unit.limits.toml"
design = "designs/ifd_rotation_unit.json"

[files]
synth = "build/ifd_rotation_unit/synth.v"
def = "build/ifd_rotation_unit/final.def"
gds = "build/ifd_rotation_unit/final.gds"

# SPEED GRADE
# The project's own goal, as for the one-unit product: the core clock closes at 170 MHz, within the
# specification's longest period of 6.45 ns
[[goal]]
figure = "period_ns"
max = 5.88

# The memories stand in the top's RTL around the unit, which the bench runs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ifd_rotation_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifd_rotation_unit_shift.sdc"]

# PORT BUDGETS
# One set serves both instances, for the farther one (specification, section on the rotation unit partition).
# The store's data and the Jacobi controls are registered at the pins, the reset reaches every register, and
# the scan ports get a quarter of their clock's period in each mode.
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
name = ["rst"]
input_ns = [0.1, 2.5]

[[timing.port]]
name = ["*"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the partition's two chains are inserted in the layout; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["skip_enable"]
reason = "the metal-only respin's rotation skip reads it through the partition's spare cells; the base revision reads nothing from it"
