include = "signoff/ifd_rotation_unit.limits.toml"
design = "designs/ifd_rotation_unit.json"

[files]
synth = "build/ifd_rotation_unit/synth.v"
def = "build/ifd_rotation_unit/final.def"
gds = "build/ifd_rotation_unit/final.gds"

# SUPPLY SOURCES
# Where the chip's TopMetal2 straps, VDD from y = 100 um and VSS from y = 200 um and each every 200 um of the
# partition's own frame, cross its TopMetal1 straps of the same net. flow/power_sources.tcl finds them in the
# routed layout (make build/ifd_rotation_unit/power_sources.toml), and they are copied here. In this frame VSS
# has two crossings on each strap, the fewest that any placement of the partition under the chip's straps gives.
[power]
sources.VDD = [
    ["TopMetal1", 1390.80, 100.00],
    ["TopMetal1", 1390.80, 300.00],
    ["TopMetal1", 1390.80, 500.00],
    ["TopMetal1", 1330.32, 100.00],
    ["TopMetal1", 1330.32, 300.00],
    ["TopMetal1", 1330.32, 500.00],
    ["TopMetal1", 1269.84, 100.00],
    ["TopMetal1", 1269.84, 300.00],
    ["TopMetal1", 1269.84, 500.00],
    ["TopMetal1", 1209.36, 100.00],
    ["TopMetal1", 1209.36, 300.00],
    ["TopMetal1", 1209.36, 500.00],
    ["TopMetal1", 1148.88, 100.00],
    ["TopMetal1", 1148.88, 300.00],
    ["TopMetal1", 1148.88, 500.00],
    ["TopMetal1", 1088.40, 100.00],
    ["TopMetal1", 1088.40, 300.00],
    ["TopMetal1", 1088.40, 500.00],
    ["TopMetal1", 1027.92, 100.00],
    ["TopMetal1", 1027.92, 300.00],
    ["TopMetal1", 1027.92, 500.00],
    ["TopMetal1", 967.44, 100.00],
    ["TopMetal1", 967.44, 300.00],
    ["TopMetal1", 967.44, 500.00],
    ["TopMetal1", 906.96, 100.00],
    ["TopMetal1", 906.96, 300.00],
    ["TopMetal1", 906.96, 500.00],
    ["TopMetal1", 846.48, 100.00],
    ["TopMetal1", 846.48, 300.00],
    ["TopMetal1", 846.48, 500.00],
    ["TopMetal1", 786.00, 100.00],
    ["TopMetal1", 786.00, 300.00],
    ["TopMetal1", 786.00, 500.00],
    ["TopMetal1", 725.52, 100.00],
    ["TopMetal1", 725.52, 300.00],
    ["TopMetal1", 725.52, 500.00],
    ["TopMetal1", 665.04, 100.00],
    ["TopMetal1", 665.04, 300.00],
    ["TopMetal1", 665.04, 500.00],
    ["TopMetal1", 604.56, 100.00],
    ["TopMetal1", 604.56, 300.00],
    ["TopMetal1", 604.56, 500.00],
    ["TopMetal1", 544.08, 100.00],
    ["TopMetal1", 544.08, 300.00],
    ["TopMetal1", 544.08, 500.00],
    ["TopMetal1", 483.60, 100.00],
    ["TopMetal1", 483.60, 300.00],
    ["TopMetal1", 483.60, 500.00],
    ["TopMetal1", 423.12, 100.00],
    ["TopMetal1", 423.12, 300.00],
    ["TopMetal1", 423.12, 500.00],
    ["TopMetal1", 362.64, 100.00],
    ["TopMetal1", 362.64, 300.00],
    ["TopMetal1", 362.64, 500.00],
    ["TopMetal1", 302.16, 100.00],
    ["TopMetal1", 302.16, 300.00],
    ["TopMetal1", 302.16, 500.00],
    ["TopMetal1", 241.68, 100.00],
    ["TopMetal1", 241.68, 300.00],
    ["TopMetal1", 241.68, 500.00],
    ["TopMetal1", 181.20, 100.00],
    ["TopMetal1", 181.20, 300.00],
    ["TopMetal1", 181.20, 500.00],
    ["TopMetal1", 120.72, 100.00],
    ["TopMetal1", 120.72, 300.00],
    ["TopMetal1", 120.72, 500.00],
    ["TopMetal1", 60.24, 100.00],
    ["TopMetal1", 60.24, 300.00],
    ["TopMetal1", 60.24, 500.00],
]
sources.VSS = [
    ["TopMetal1", 1360.56, 200.00],
    ["TopMetal1", 1360.56, 400.00],
    ["TopMetal1", 1300.08, 200.00],
    ["TopMetal1", 1300.08, 400.00],
    ["TopMetal1", 1239.60, 200.00],
    ["TopMetal1", 1239.60, 400.00],
    ["TopMetal1", 1179.12, 200.00],
    ["TopMetal1", 1179.12, 400.00],
    ["TopMetal1", 1118.64, 200.00],
    ["TopMetal1", 1118.64, 400.00],
    ["TopMetal1", 1058.16, 200.00],
    ["TopMetal1", 1058.16, 400.00],
    ["TopMetal1", 997.68, 200.00],
    ["TopMetal1", 997.68, 400.00],
    ["TopMetal1", 937.20, 200.00],
    ["TopMetal1", 937.20, 400.00],
    ["TopMetal1", 876.72, 200.00],
    ["TopMetal1", 876.72, 400.00],
    ["TopMetal1", 816.24, 200.00],
    ["TopMetal1", 816.24, 400.00],
    ["TopMetal1", 755.76, 200.00],
    ["TopMetal1", 755.76, 400.00],
    ["TopMetal1", 695.28, 200.00],
    ["TopMetal1", 695.28, 400.00],
    ["TopMetal1", 634.80, 200.00],
    ["TopMetal1", 634.80, 400.00],
    ["TopMetal1", 574.32, 200.00],
    ["TopMetal1", 574.32, 400.00],
    ["TopMetal1", 513.84, 200.00],
    ["TopMetal1", 513.84, 400.00],
    ["TopMetal1", 453.36, 200.00],
    ["TopMetal1", 453.36, 400.00],
    ["TopMetal1", 392.88, 200.00],
    ["TopMetal1", 392.88, 400.00],
    ["TopMetal1", 332.40, 200.00],
    ["TopMetal1", 332.40, 400.00],
    ["TopMetal1", 271.92, 200.00],
    ["TopMetal1", 271.92, 400.00],
    ["TopMetal1", 211.44, 200.00],
    ["TopMetal1", 211.44, 400.00],
    ["TopMetal1", 150.96, 200.00],
    ["TopMetal1", 150.96, 400.00],
    ["TopMetal1", 90.48, 200.00],
    ["TopMetal1", 90.48, 400.00],
    ["TopMetal1", 30.00, 200.00],
    ["TopMetal1", 30.00, 400.00],
]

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
