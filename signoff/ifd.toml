include = "signoff/ifd.limits.toml"
design = "design.json"

[files]
synth = "build/ifd/synth.v"
def = "build/ifd/final.def"
gds = "build/ifd/final.gds"

# SUPPLY SOURCES
# Where the chip's TopMetal2 straps, VDD from y = 100 um and VSS from y = 200 um and each every 200 um, cross
# the block's TopMetal1 straps of the same net. flow/power_sources.tcl finds them in the routed layout
# (make build/ifd/power_sources.toml), and they are copied here.
[power]
sources.VDD = [
    ["TopMetal1", 2116.56, 100.00],
    ["TopMetal1", 2116.56, 300.00],
    ["TopMetal1", 2116.56, 500.00],
    ["TopMetal1", 2116.56, 700.00],
    ["TopMetal1", 2116.56, 900.00],
    ["TopMetal1", 2116.56, 1100.00],
    ["TopMetal1", 2116.56, 1300.00],
    ["TopMetal1", 2116.56, 1500.00],
    ["TopMetal1", 2116.56, 1700.00],
    ["TopMetal1", 2116.56, 1900.00],
    ["TopMetal1", 2116.56, 2100.00],
    ["TopMetal1", 2056.08, 100.00],
    ["TopMetal1", 2056.08, 300.00],
    ["TopMetal1", 2056.08, 500.00],
    ["TopMetal1", 2056.08, 700.00],
    ["TopMetal1", 2056.08, 900.00],
    ["TopMetal1", 2056.08, 1100.00],
    ["TopMetal1", 2056.08, 1300.00],
    ["TopMetal1", 2056.08, 1500.00],
    ["TopMetal1", 2056.08, 1700.00],
    ["TopMetal1", 2056.08, 1900.00],
    ["TopMetal1", 2056.08, 2100.00],
    ["TopMetal1", 1995.60, 100.00],
    ["TopMetal1", 1995.60, 300.00],
    ["TopMetal1", 1995.60, 500.00],
    ["TopMetal1", 1995.60, 700.00],
    ["TopMetal1", 1995.60, 900.00],
    ["TopMetal1", 1995.60, 1100.00],
    ["TopMetal1", 1995.60, 1300.00],
    ["TopMetal1", 1995.60, 1500.00],
    ["TopMetal1", 1995.60, 1700.00],
    ["TopMetal1", 1995.60, 1900.00],
    ["TopMetal1", 1995.60, 2100.00],
    ["TopMetal1", 1935.12, 100.00],
    ["TopMetal1", 1935.12, 300.00],
    ["TopMetal1", 1935.12, 500.00],
    ["TopMetal1", 1935.12, 700.00],
    ["TopMetal1", 1935.12, 900.00],
    ["TopMetal1", 1935.12, 1100.00],
    ["TopMetal1", 1935.12, 1300.00],
    ["TopMetal1", 1935.12, 1500.00],
    ["TopMetal1", 1935.12, 1700.00],
    ["TopMetal1", 1935.12, 1900.00],
    ["TopMetal1", 1935.12, 2100.00],
    ["TopMetal1", 1874.64, 100.00],
    ["TopMetal1", 1874.64, 300.00],
    ["TopMetal1", 1874.64, 500.00],
    ["TopMetal1", 1874.64, 700.00],
    ["TopMetal1", 1874.64, 900.00],
    ["TopMetal1", 1874.64, 1100.00],
    ["TopMetal1", 1874.64, 1300.00],
    ["TopMetal1", 1874.64, 1500.00],
    ["TopMetal1", 1874.64, 1700.00],
    ["TopMetal1", 1874.64, 1900.00],
    ["TopMetal1", 1874.64, 2100.00],
    ["TopMetal1", 1814.16, 100.00],
    ["TopMetal1", 1814.16, 300.00],
    ["TopMetal1", 1814.16, 500.00],
    ["TopMetal1", 1814.16, 700.00],
    ["TopMetal1", 1814.16, 900.00],
    ["TopMetal1", 1814.16, 1100.00],
    ["TopMetal1", 1814.16, 1300.00],
    ["TopMetal1", 1814.16, 1500.00],
    ["TopMetal1", 1814.16, 1700.00],
    ["TopMetal1", 1814.16, 1900.00],
    ["TopMetal1", 1814.16, 2100.00],
    ["TopMetal1", 1753.68, 100.00],
    ["TopMetal1", 1753.68, 300.00],
    ["TopMetal1", 1753.68, 500.00],
    ["TopMetal1", 1753.68, 700.00],
    ["TopMetal1", 1753.68, 900.00],
    ["TopMetal1", 1753.68, 1100.00],
    ["TopMetal1", 1753.68, 1300.00],
    ["TopMetal1", 1753.68, 1500.00],
    ["TopMetal1", 1753.68, 1700.00],
    ["TopMetal1", 1753.68, 1900.00],
    ["TopMetal1", 1753.68, 2100.00],
    ["TopMetal1", 1693.20, 100.00],
    ["TopMetal1", 1693.20, 300.00],
    ["TopMetal1", 1693.20, 500.00],
    ["TopMetal1", 1693.20, 700.00],
    ["TopMetal1", 1693.20, 900.00],
    ["TopMetal1", 1693.20, 1100.00],
    ["TopMetal1", 1693.20, 1300.00],
    ["TopMetal1", 1693.20, 1500.00],
    ["TopMetal1", 1693.20, 1700.00],
    ["TopMetal1", 1693.20, 1900.00],
    ["TopMetal1", 1693.20, 2100.00],
    ["TopMetal1", 1632.72, 100.00],
    ["TopMetal1", 1632.72, 300.00],
    ["TopMetal1", 1632.72, 500.00],
    ["TopMetal1", 1632.72, 700.00],
    ["TopMetal1", 1632.72, 900.00],
    ["TopMetal1", 1632.72, 1100.00],
    ["TopMetal1", 1632.72, 1300.00],
    ["TopMetal1", 1632.72, 1500.00],
    ["TopMetal1", 1632.72, 1700.00],
    ["TopMetal1", 1632.72, 1900.00],
    ["TopMetal1", 1632.72, 2100.00],
    ["TopMetal1", 1572.24, 100.00],
    ["TopMetal1", 1572.24, 300.00],
    ["TopMetal1", 1572.24, 500.00],
    ["TopMetal1", 1572.24, 700.00],
    ["TopMetal1", 1572.24, 900.00],
    ["TopMetal1", 1572.24, 1100.00],
    ["TopMetal1", 1572.24, 1300.00],
    ["TopMetal1", 1572.24, 1500.00],
    ["TopMetal1", 1572.24, 1700.00],
    ["TopMetal1", 1572.24, 1900.00],
    ["TopMetal1", 1572.24, 2100.00],
    ["TopMetal1", 1511.76, 1700.00],
    ["TopMetal1", 1511.76, 1900.00],
    ["TopMetal1", 1511.76, 2100.00],
    ["TopMetal1", 1511.76, 100.00],
    ["TopMetal1", 1511.76, 300.00],
    ["TopMetal1", 1511.76, 500.00],
    ["TopMetal1", 1511.76, 700.00],
    ["TopMetal1", 1511.76, 900.00],
    ["TopMetal1", 1511.76, 1100.00],
    ["TopMetal1", 1511.76, 1300.00],
    ["TopMetal1", 1451.28, 1700.00],
    ["TopMetal1", 1451.28, 1900.00],
    ["TopMetal1", 1451.28, 2100.00],
    ["TopMetal1", 1451.28, 100.00],
    ["TopMetal1", 1451.28, 300.00],
    ["TopMetal1", 1451.28, 500.00],
    ["TopMetal1", 1451.28, 700.00],
    ["TopMetal1", 1451.28, 900.00],
    ["TopMetal1", 1451.28, 1100.00],
    ["TopMetal1", 1451.28, 1300.00],
    ["TopMetal1", 1390.80, 1700.00],
    ["TopMetal1", 1390.80, 1900.00],
    ["TopMetal1", 1390.80, 2100.00],
    ["TopMetal1", 1390.80, 100.00],
    ["TopMetal1", 1390.80, 300.00],
    ["TopMetal1", 1390.80, 500.00],
    ["TopMetal1", 1390.80, 700.00],
    ["TopMetal1", 1390.80, 900.00],
    ["TopMetal1", 1390.80, 1100.00],
    ["TopMetal1", 1390.80, 1300.00],
    ["TopMetal1", 1330.32, 100.00],
    ["TopMetal1", 1330.32, 300.00],
    ["TopMetal1", 1330.32, 500.00],
    ["TopMetal1", 1330.32, 700.00],
    ["TopMetal1", 1330.32, 900.00],
    ["TopMetal1", 1330.32, 1100.00],
    ["TopMetal1", 1330.32, 1300.00],
    ["TopMetal1", 1330.32, 1500.00],
    ["TopMetal1", 1330.32, 1700.00],
    ["TopMetal1", 1330.32, 1900.00],
    ["TopMetal1", 1330.32, 2100.00],
    ["TopMetal1", 1269.84, 100.00],
    ["TopMetal1", 1269.84, 300.00],
    ["TopMetal1", 1269.84, 500.00],
    ["TopMetal1", 1269.84, 700.00],
    ["TopMetal1", 1269.84, 900.00],
    ["TopMetal1", 1269.84, 1100.00],
    ["TopMetal1", 1269.84, 1300.00],
    ["TopMetal1", 1269.84, 1500.00],
    ["TopMetal1", 1269.84, 1700.00],
    ["TopMetal1", 1269.84, 1900.00],
    ["TopMetal1", 1269.84, 2100.00],
    ["TopMetal1", 1209.36, 100.00],
    ["TopMetal1", 1209.36, 300.00],
    ["TopMetal1", 1209.36, 500.00],
    ["TopMetal1", 1209.36, 700.00],
    ["TopMetal1", 1209.36, 900.00],
    ["TopMetal1", 1209.36, 1100.00],
    ["TopMetal1", 1209.36, 1300.00],
    ["TopMetal1", 1209.36, 1500.00],
    ["TopMetal1", 1209.36, 1700.00],
    ["TopMetal1", 1209.36, 1900.00],
    ["TopMetal1", 1209.36, 2100.00],
    ["TopMetal1", 1148.88, 100.00],
    ["TopMetal1", 1148.88, 300.00],
    ["TopMetal1", 1148.88, 500.00],
    ["TopMetal1", 1148.88, 700.00],
    ["TopMetal1", 1148.88, 900.00],
    ["TopMetal1", 1148.88, 1100.00],
    ["TopMetal1", 1148.88, 1300.00],
    ["TopMetal1", 1148.88, 1500.00],
    ["TopMetal1", 1148.88, 1700.00],
    ["TopMetal1", 1148.88, 1900.00],
    ["TopMetal1", 1148.88, 2100.00],
    ["TopMetal1", 1088.40, 100.00],
    ["TopMetal1", 1088.40, 300.00],
    ["TopMetal1", 1088.40, 500.00],
    ["TopMetal1", 1088.40, 700.00],
    ["TopMetal1", 1088.40, 900.00],
    ["TopMetal1", 1088.40, 1100.00],
    ["TopMetal1", 1088.40, 1300.00],
    ["TopMetal1", 1088.40, 1500.00],
    ["TopMetal1", 1088.40, 1700.00],
    ["TopMetal1", 1088.40, 1900.00],
    ["TopMetal1", 1088.40, 2100.00],
    ["TopMetal1", 1027.92, 100.00],
    ["TopMetal1", 1027.92, 300.00],
    ["TopMetal1", 1027.92, 500.00],
    ["TopMetal1", 1027.92, 700.00],
    ["TopMetal1", 1027.92, 900.00],
    ["TopMetal1", 1027.92, 1100.00],
    ["TopMetal1", 1027.92, 1300.00],
    ["TopMetal1", 1027.92, 1500.00],
    ["TopMetal1", 1027.92, 1700.00],
    ["TopMetal1", 1027.92, 1900.00],
    ["TopMetal1", 1027.92, 2100.00],
    ["TopMetal1", 967.44, 100.00],
    ["TopMetal1", 967.44, 300.00],
    ["TopMetal1", 967.44, 500.00],
    ["TopMetal1", 967.44, 700.00],
    ["TopMetal1", 967.44, 900.00],
    ["TopMetal1", 967.44, 1100.00],
    ["TopMetal1", 967.44, 1300.00],
    ["TopMetal1", 967.44, 1500.00],
    ["TopMetal1", 967.44, 1700.00],
    ["TopMetal1", 967.44, 1900.00],
    ["TopMetal1", 967.44, 2100.00],
    ["TopMetal1", 906.96, 100.00],
    ["TopMetal1", 906.96, 300.00],
    ["TopMetal1", 906.96, 500.00],
    ["TopMetal1", 906.96, 700.00],
    ["TopMetal1", 906.96, 900.00],
    ["TopMetal1", 906.96, 1100.00],
    ["TopMetal1", 906.96, 1300.00],
    ["TopMetal1", 906.96, 1500.00],
    ["TopMetal1", 906.96, 1700.00],
    ["TopMetal1", 906.96, 1900.00],
    ["TopMetal1", 906.96, 2100.00],
    ["TopMetal1", 846.48, 100.00],
    ["TopMetal1", 846.48, 300.00],
    ["TopMetal1", 846.48, 500.00],
    ["TopMetal1", 846.48, 700.00],
    ["TopMetal1", 846.48, 900.00],
    ["TopMetal1", 846.48, 1100.00],
    ["TopMetal1", 846.48, 1300.00],
    ["TopMetal1", 846.48, 1500.00],
    ["TopMetal1", 846.48, 1700.00],
    ["TopMetal1", 846.48, 1900.00],
    ["TopMetal1", 846.48, 2100.00],
    ["TopMetal1", 786.00, 100.00],
    ["TopMetal1", 786.00, 300.00],
    ["TopMetal1", 786.00, 500.00],
    ["TopMetal1", 786.00, 700.00],
    ["TopMetal1", 786.00, 900.00],
    ["TopMetal1", 786.00, 1100.00],
    ["TopMetal1", 786.00, 1300.00],
    ["TopMetal1", 786.00, 1500.00],
    ["TopMetal1", 786.00, 1700.00],
    ["TopMetal1", 786.00, 1900.00],
    ["TopMetal1", 786.00, 2100.00],
    ["TopMetal1", 725.52, 100.00],
    ["TopMetal1", 725.52, 300.00],
    ["TopMetal1", 725.52, 500.00],
    ["TopMetal1", 725.52, 700.00],
    ["TopMetal1", 725.52, 900.00],
    ["TopMetal1", 725.52, 1100.00],
    ["TopMetal1", 725.52, 1300.00],
    ["TopMetal1", 725.52, 1500.00],
    ["TopMetal1", 725.52, 1700.00],
    ["TopMetal1", 725.52, 1900.00],
    ["TopMetal1", 725.52, 2100.00],
    ["TopMetal1", 665.04, 100.00],
    ["TopMetal1", 665.04, 300.00],
    ["TopMetal1", 665.04, 500.00],
    ["TopMetal1", 665.04, 700.00],
    ["TopMetal1", 665.04, 900.00],
    ["TopMetal1", 665.04, 1100.00],
    ["TopMetal1", 665.04, 1300.00],
    ["TopMetal1", 665.04, 1500.00],
    ["TopMetal1", 665.04, 1700.00],
    ["TopMetal1", 665.04, 1900.00],
    ["TopMetal1", 665.04, 2100.00],
    ["TopMetal1", 604.56, 100.00],
    ["TopMetal1", 604.56, 300.00],
    ["TopMetal1", 604.56, 500.00],
    ["TopMetal1", 604.56, 700.00],
    ["TopMetal1", 604.56, 900.00],
    ["TopMetal1", 604.56, 1100.00],
    ["TopMetal1", 604.56, 1300.00],
    ["TopMetal1", 604.56, 1500.00],
    ["TopMetal1", 604.56, 1700.00],
    ["TopMetal1", 604.56, 1900.00],
    ["TopMetal1", 604.56, 2100.00],
    ["TopMetal1", 544.08, 100.00],
    ["TopMetal1", 544.08, 300.00],
    ["TopMetal1", 544.08, 500.00],
    ["TopMetal1", 544.08, 700.00],
    ["TopMetal1", 544.08, 900.00],
    ["TopMetal1", 544.08, 1100.00],
    ["TopMetal1", 544.08, 1300.00],
    ["TopMetal1", 544.08, 1500.00],
    ["TopMetal1", 544.08, 1700.00],
    ["TopMetal1", 544.08, 1900.00],
    ["TopMetal1", 544.08, 2100.00],
    ["TopMetal1", 483.60, 100.00],
    ["TopMetal1", 483.60, 300.00],
    ["TopMetal1", 483.60, 500.00],
    ["TopMetal1", 483.60, 700.00],
    ["TopMetal1", 483.60, 900.00],
    ["TopMetal1", 483.60, 1100.00],
    ["TopMetal1", 483.60, 1300.00],
    ["TopMetal1", 483.60, 1500.00],
    ["TopMetal1", 483.60, 1700.00],
    ["TopMetal1", 483.60, 1900.00],
    ["TopMetal1", 483.60, 2100.00],
    ["TopMetal1", 423.12, 100.00],
    ["TopMetal1", 423.12, 300.00],
    ["TopMetal1", 423.12, 500.00],
    ["TopMetal1", 423.12, 700.00],
    ["TopMetal1", 423.12, 900.00],
    ["TopMetal1", 423.12, 1100.00],
    ["TopMetal1", 423.12, 1300.00],
    ["TopMetal1", 423.12, 1500.00],
    ["TopMetal1", 423.12, 1700.00],
    ["TopMetal1", 423.12, 1900.00],
    ["TopMetal1", 423.12, 2100.00],
    ["TopMetal1", 362.64, 100.00],
    ["TopMetal1", 362.64, 300.00],
    ["TopMetal1", 362.64, 500.00],
    ["TopMetal1", 362.64, 700.00],
    ["TopMetal1", 362.64, 900.00],
    ["TopMetal1", 362.64, 1100.00],
    ["TopMetal1", 362.64, 1300.00],
    ["TopMetal1", 362.64, 1500.00],
    ["TopMetal1", 362.64, 1700.00],
    ["TopMetal1", 362.64, 1900.00],
    ["TopMetal1", 362.64, 2100.00],
    ["TopMetal1", 302.16, 100.00],
    ["TopMetal1", 302.16, 300.00],
    ["TopMetal1", 302.16, 500.00],
    ["TopMetal1", 302.16, 700.00],
    ["TopMetal1", 302.16, 900.00],
    ["TopMetal1", 302.16, 1100.00],
    ["TopMetal1", 302.16, 1300.00],
    ["TopMetal1", 302.16, 1500.00],
    ["TopMetal1", 302.16, 1700.00],
    ["TopMetal1", 302.16, 1900.00],
    ["TopMetal1", 302.16, 2100.00],
    ["TopMetal1", 241.68, 100.00],
    ["TopMetal1", 241.68, 300.00],
    ["TopMetal1", 241.68, 500.00],
    ["TopMetal1", 241.68, 700.00],
    ["TopMetal1", 241.68, 900.00],
    ["TopMetal1", 241.68, 1100.00],
    ["TopMetal1", 241.68, 1300.00],
    ["TopMetal1", 241.68, 1500.00],
    ["TopMetal1", 241.68, 1700.00],
    ["TopMetal1", 241.68, 1900.00],
    ["TopMetal1", 241.68, 2100.00],
    ["TopMetal1", 181.20, 100.00],
    ["TopMetal1", 181.20, 300.00],
    ["TopMetal1", 181.20, 500.00],
    ["TopMetal1", 181.20, 700.00],
    ["TopMetal1", 181.20, 900.00],
    ["TopMetal1", 181.20, 1100.00],
    ["TopMetal1", 181.20, 1300.00],
    ["TopMetal1", 181.20, 1500.00],
    ["TopMetal1", 181.20, 1700.00],
    ["TopMetal1", 181.20, 1900.00],
    ["TopMetal1", 181.20, 2100.00],
    ["TopMetal1", 120.72, 100.00],
    ["TopMetal1", 120.72, 300.00],
    ["TopMetal1", 120.72, 500.00],
    ["TopMetal1", 120.72, 700.00],
    ["TopMetal1", 120.72, 900.00],
    ["TopMetal1", 120.72, 1100.00],
    ["TopMetal1", 120.72, 1300.00],
    ["TopMetal1", 120.72, 1500.00],
    ["TopMetal1", 120.72, 1700.00],
    ["TopMetal1", 120.72, 1900.00],
    ["TopMetal1", 120.72, 2100.00],
    ["TopMetal1", 60.24, 100.00],
    ["TopMetal1", 60.24, 300.00],
    ["TopMetal1", 60.24, 500.00],
    ["TopMetal1", 60.24, 700.00],
    ["TopMetal1", 60.24, 900.00],
    ["TopMetal1", 60.24, 1100.00],
    ["TopMetal1", 60.24, 1300.00],
    ["TopMetal1", 60.24, 1500.00],
    ["TopMetal1", 60.24, 1700.00],
    ["TopMetal1", 60.24, 1900.00],
    ["TopMetal1", 60.24, 2100.00],
]
sources.VSS = [
    ["TopMetal1", 2146.80, 200.00],
    ["TopMetal1", 2146.80, 400.00],
    ["TopMetal1", 2146.80, 600.00],
    ["TopMetal1", 2146.80, 800.00],
    ["TopMetal1", 2146.80, 1000.00],
    ["TopMetal1", 2146.80, 1200.00],
    ["TopMetal1", 2146.80, 1400.00],
    ["TopMetal1", 2146.80, 1600.00],
    ["TopMetal1", 2146.80, 1800.00],
    ["TopMetal1", 2146.80, 2000.00],
    ["TopMetal1", 2086.32, 200.00],
    ["TopMetal1", 2086.32, 400.00],
    ["TopMetal1", 2086.32, 600.00],
    ["TopMetal1", 2086.32, 800.00],
    ["TopMetal1", 2086.32, 1000.00],
    ["TopMetal1", 2086.32, 1200.00],
    ["TopMetal1", 2086.32, 1400.00],
    ["TopMetal1", 2086.32, 1600.00],
    ["TopMetal1", 2086.32, 1800.00],
    ["TopMetal1", 2086.32, 2000.00],
    ["TopMetal1", 2025.84, 200.00],
    ["TopMetal1", 2025.84, 400.00],
    ["TopMetal1", 2025.84, 600.00],
    ["TopMetal1", 2025.84, 800.00],
    ["TopMetal1", 2025.84, 1000.00],
    ["TopMetal1", 2025.84, 1200.00],
    ["TopMetal1", 2025.84, 1400.00],
    ["TopMetal1", 2025.84, 1600.00],
    ["TopMetal1", 2025.84, 1800.00],
    ["TopMetal1", 2025.84, 2000.00],
    ["TopMetal1", 1965.36, 200.00],
    ["TopMetal1", 1965.36, 400.00],
    ["TopMetal1", 1965.36, 600.00],
    ["TopMetal1", 1965.36, 800.00],
    ["TopMetal1", 1965.36, 1000.00],
    ["TopMetal1", 1965.36, 1200.00],
    ["TopMetal1", 1965.36, 1400.00],
    ["TopMetal1", 1965.36, 1600.00],
    ["TopMetal1", 1965.36, 1800.00],
    ["TopMetal1", 1965.36, 2000.00],
    ["TopMetal1", 1904.88, 200.00],
    ["TopMetal1", 1904.88, 400.00],
    ["TopMetal1", 1904.88, 600.00],
    ["TopMetal1", 1904.88, 800.00],
    ["TopMetal1", 1904.88, 1000.00],
    ["TopMetal1", 1904.88, 1200.00],
    ["TopMetal1", 1904.88, 1400.00],
    ["TopMetal1", 1904.88, 1600.00],
    ["TopMetal1", 1904.88, 1800.00],
    ["TopMetal1", 1904.88, 2000.00],
    ["TopMetal1", 1844.40, 200.00],
    ["TopMetal1", 1844.40, 400.00],
    ["TopMetal1", 1844.40, 600.00],
    ["TopMetal1", 1844.40, 800.00],
    ["TopMetal1", 1844.40, 1000.00],
    ["TopMetal1", 1844.40, 1200.00],
    ["TopMetal1", 1844.40, 1400.00],
    ["TopMetal1", 1844.40, 1600.00],
    ["TopMetal1", 1844.40, 1800.00],
    ["TopMetal1", 1844.40, 2000.00],
    ["TopMetal1", 1783.92, 200.00],
    ["TopMetal1", 1783.92, 400.00],
    ["TopMetal1", 1783.92, 600.00],
    ["TopMetal1", 1783.92, 800.00],
    ["TopMetal1", 1783.92, 1000.00],
    ["TopMetal1", 1783.92, 1200.00],
    ["TopMetal1", 1783.92, 1400.00],
    ["TopMetal1", 1783.92, 1600.00],
    ["TopMetal1", 1783.92, 1800.00],
    ["TopMetal1", 1783.92, 2000.00],
    ["TopMetal1", 1723.44, 200.00],
    ["TopMetal1", 1723.44, 400.00],
    ["TopMetal1", 1723.44, 600.00],
    ["TopMetal1", 1723.44, 800.00],
    ["TopMetal1", 1723.44, 1000.00],
    ["TopMetal1", 1723.44, 1200.00],
    ["TopMetal1", 1723.44, 1400.00],
    ["TopMetal1", 1723.44, 1600.00],
    ["TopMetal1", 1723.44, 1800.00],
    ["TopMetal1", 1723.44, 2000.00],
    ["TopMetal1", 1662.96, 200.00],
    ["TopMetal1", 1662.96, 400.00],
    ["TopMetal1", 1662.96, 600.00],
    ["TopMetal1", 1662.96, 800.00],
    ["TopMetal1", 1662.96, 1000.00],
    ["TopMetal1", 1662.96, 1200.00],
    ["TopMetal1", 1662.96, 1400.00],
    ["TopMetal1", 1662.96, 1600.00],
    ["TopMetal1", 1662.96, 1800.00],
    ["TopMetal1", 1662.96, 2000.00],
    ["TopMetal1", 1602.48, 200.00],
    ["TopMetal1", 1602.48, 400.00],
    ["TopMetal1", 1602.48, 600.00],
    ["TopMetal1", 1602.48, 800.00],
    ["TopMetal1", 1602.48, 1000.00],
    ["TopMetal1", 1602.48, 1200.00],
    ["TopMetal1", 1602.48, 1400.00],
    ["TopMetal1", 1602.48, 1600.00],
    ["TopMetal1", 1602.48, 1800.00],
    ["TopMetal1", 1602.48, 2000.00],
    ["TopMetal1", 1542.00, 1600.00],
    ["TopMetal1", 1542.00, 1800.00],
    ["TopMetal1", 1542.00, 2000.00],
    ["TopMetal1", 1542.00, 200.00],
    ["TopMetal1", 1542.00, 400.00],
    ["TopMetal1", 1542.00, 600.00],
    ["TopMetal1", 1542.00, 800.00],
    ["TopMetal1", 1542.00, 1000.00],
    ["TopMetal1", 1542.00, 1200.00],
    ["TopMetal1", 1481.52, 1600.00],
    ["TopMetal1", 1481.52, 1800.00],
    ["TopMetal1", 1481.52, 2000.00],
    ["TopMetal1", 1481.52, 200.00],
    ["TopMetal1", 1481.52, 400.00],
    ["TopMetal1", 1481.52, 600.00],
    ["TopMetal1", 1481.52, 800.00],
    ["TopMetal1", 1481.52, 1000.00],
    ["TopMetal1", 1481.52, 1200.00],
    ["TopMetal1", 1421.04, 1600.00],
    ["TopMetal1", 1421.04, 1800.00],
    ["TopMetal1", 1421.04, 2000.00],
    ["TopMetal1", 1421.04, 200.00],
    ["TopMetal1", 1421.04, 400.00],
    ["TopMetal1", 1421.04, 600.00],
    ["TopMetal1", 1421.04, 800.00],
    ["TopMetal1", 1421.04, 1000.00],
    ["TopMetal1", 1421.04, 1200.00],
    ["TopMetal1", 1360.56, 200.00],
    ["TopMetal1", 1360.56, 400.00],
    ["TopMetal1", 1360.56, 600.00],
    ["TopMetal1", 1360.56, 800.00],
    ["TopMetal1", 1360.56, 1000.00],
    ["TopMetal1", 1360.56, 1200.00],
    ["TopMetal1", 1360.56, 1400.00],
    ["TopMetal1", 1360.56, 1600.00],
    ["TopMetal1", 1360.56, 1800.00],
    ["TopMetal1", 1360.56, 2000.00],
    ["TopMetal1", 1300.08, 200.00],
    ["TopMetal1", 1300.08, 400.00],
    ["TopMetal1", 1300.08, 600.00],
    ["TopMetal1", 1300.08, 800.00],
    ["TopMetal1", 1300.08, 1000.00],
    ["TopMetal1", 1300.08, 1200.00],
    ["TopMetal1", 1300.08, 1400.00],
    ["TopMetal1", 1300.08, 1600.00],
    ["TopMetal1", 1300.08, 1800.00],
    ["TopMetal1", 1300.08, 2000.00],
    ["TopMetal1", 1239.60, 200.00],
    ["TopMetal1", 1239.60, 400.00],
    ["TopMetal1", 1239.60, 600.00],
    ["TopMetal1", 1239.60, 800.00],
    ["TopMetal1", 1239.60, 1000.00],
    ["TopMetal1", 1239.60, 1200.00],
    ["TopMetal1", 1239.60, 1400.00],
    ["TopMetal1", 1239.60, 1600.00],
    ["TopMetal1", 1239.60, 1800.00],
    ["TopMetal1", 1239.60, 2000.00],
    ["TopMetal1", 1179.12, 200.00],
    ["TopMetal1", 1179.12, 400.00],
    ["TopMetal1", 1179.12, 600.00],
    ["TopMetal1", 1179.12, 800.00],
    ["TopMetal1", 1179.12, 1000.00],
    ["TopMetal1", 1179.12, 1200.00],
    ["TopMetal1", 1179.12, 1400.00],
    ["TopMetal1", 1179.12, 1600.00],
    ["TopMetal1", 1179.12, 1800.00],
    ["TopMetal1", 1179.12, 2000.00],
    ["TopMetal1", 1118.64, 200.00],
    ["TopMetal1", 1118.64, 400.00],
    ["TopMetal1", 1118.64, 600.00],
    ["TopMetal1", 1118.64, 800.00],
    ["TopMetal1", 1118.64, 1000.00],
    ["TopMetal1", 1118.64, 1200.00],
    ["TopMetal1", 1118.64, 1400.00],
    ["TopMetal1", 1118.64, 1600.00],
    ["TopMetal1", 1118.64, 1800.00],
    ["TopMetal1", 1118.64, 2000.00],
    ["TopMetal1", 1058.16, 200.00],
    ["TopMetal1", 1058.16, 400.00],
    ["TopMetal1", 1058.16, 600.00],
    ["TopMetal1", 1058.16, 800.00],
    ["TopMetal1", 1058.16, 1000.00],
    ["TopMetal1", 1058.16, 1200.00],
    ["TopMetal1", 1058.16, 1400.00],
    ["TopMetal1", 1058.16, 1600.00],
    ["TopMetal1", 1058.16, 1800.00],
    ["TopMetal1", 1058.16, 2000.00],
    ["TopMetal1", 997.68, 200.00],
    ["TopMetal1", 997.68, 400.00],
    ["TopMetal1", 997.68, 600.00],
    ["TopMetal1", 997.68, 800.00],
    ["TopMetal1", 997.68, 1000.00],
    ["TopMetal1", 997.68, 1200.00],
    ["TopMetal1", 997.68, 1400.00],
    ["TopMetal1", 997.68, 1600.00],
    ["TopMetal1", 997.68, 1800.00],
    ["TopMetal1", 997.68, 2000.00],
    ["TopMetal1", 937.20, 200.00],
    ["TopMetal1", 937.20, 400.00],
    ["TopMetal1", 937.20, 600.00],
    ["TopMetal1", 937.20, 800.00],
    ["TopMetal1", 937.20, 1000.00],
    ["TopMetal1", 937.20, 1200.00],
    ["TopMetal1", 937.20, 1400.00],
    ["TopMetal1", 937.20, 1600.00],
    ["TopMetal1", 937.20, 1800.00],
    ["TopMetal1", 937.20, 2000.00],
    ["TopMetal1", 876.72, 200.00],
    ["TopMetal1", 876.72, 400.00],
    ["TopMetal1", 876.72, 600.00],
    ["TopMetal1", 876.72, 800.00],
    ["TopMetal1", 876.72, 1000.00],
    ["TopMetal1", 876.72, 1200.00],
    ["TopMetal1", 876.72, 1400.00],
    ["TopMetal1", 876.72, 1600.00],
    ["TopMetal1", 876.72, 1800.00],
    ["TopMetal1", 876.72, 2000.00],
    ["TopMetal1", 816.24, 200.00],
    ["TopMetal1", 816.24, 400.00],
    ["TopMetal1", 816.24, 600.00],
    ["TopMetal1", 816.24, 800.00],
    ["TopMetal1", 816.24, 1000.00],
    ["TopMetal1", 816.24, 1200.00],
    ["TopMetal1", 816.24, 1400.00],
    ["TopMetal1", 816.24, 1600.00],
    ["TopMetal1", 816.24, 1800.00],
    ["TopMetal1", 816.24, 2000.00],
    ["TopMetal1", 755.76, 200.00],
    ["TopMetal1", 755.76, 400.00],
    ["TopMetal1", 755.76, 600.00],
    ["TopMetal1", 755.76, 800.00],
    ["TopMetal1", 755.76, 1000.00],
    ["TopMetal1", 755.76, 1200.00],
    ["TopMetal1", 755.76, 1400.00],
    ["TopMetal1", 755.76, 1600.00],
    ["TopMetal1", 755.76, 1800.00],
    ["TopMetal1", 755.76, 2000.00],
    ["TopMetal1", 695.28, 200.00],
    ["TopMetal1", 695.28, 400.00],
    ["TopMetal1", 695.28, 600.00],
    ["TopMetal1", 695.28, 800.00],
    ["TopMetal1", 695.28, 1000.00],
    ["TopMetal1", 695.28, 1200.00],
    ["TopMetal1", 695.28, 1400.00],
    ["TopMetal1", 695.28, 1600.00],
    ["TopMetal1", 695.28, 1800.00],
    ["TopMetal1", 695.28, 2000.00],
    ["TopMetal1", 634.80, 200.00],
    ["TopMetal1", 634.80, 400.00],
    ["TopMetal1", 634.80, 600.00],
    ["TopMetal1", 634.80, 800.00],
    ["TopMetal1", 634.80, 1000.00],
    ["TopMetal1", 634.80, 1200.00],
    ["TopMetal1", 634.80, 1400.00],
    ["TopMetal1", 634.80, 1600.00],
    ["TopMetal1", 634.80, 1800.00],
    ["TopMetal1", 634.80, 2000.00],
    ["TopMetal1", 574.32, 200.00],
    ["TopMetal1", 574.32, 400.00],
    ["TopMetal1", 574.32, 600.00],
    ["TopMetal1", 574.32, 800.00],
    ["TopMetal1", 574.32, 1000.00],
    ["TopMetal1", 574.32, 1200.00],
    ["TopMetal1", 574.32, 1400.00],
    ["TopMetal1", 574.32, 1600.00],
    ["TopMetal1", 574.32, 1800.00],
    ["TopMetal1", 574.32, 2000.00],
    ["TopMetal1", 513.84, 200.00],
    ["TopMetal1", 513.84, 400.00],
    ["TopMetal1", 513.84, 600.00],
    ["TopMetal1", 513.84, 800.00],
    ["TopMetal1", 513.84, 1000.00],
    ["TopMetal1", 513.84, 1200.00],
    ["TopMetal1", 513.84, 1400.00],
    ["TopMetal1", 513.84, 1600.00],
    ["TopMetal1", 513.84, 1800.00],
    ["TopMetal1", 513.84, 2000.00],
    ["TopMetal1", 453.36, 200.00],
    ["TopMetal1", 453.36, 400.00],
    ["TopMetal1", 453.36, 600.00],
    ["TopMetal1", 453.36, 800.00],
    ["TopMetal1", 453.36, 1000.00],
    ["TopMetal1", 453.36, 1200.00],
    ["TopMetal1", 453.36, 1400.00],
    ["TopMetal1", 453.36, 1600.00],
    ["TopMetal1", 453.36, 1800.00],
    ["TopMetal1", 453.36, 2000.00],
    ["TopMetal1", 392.88, 200.00],
    ["TopMetal1", 392.88, 400.00],
    ["TopMetal1", 392.88, 600.00],
    ["TopMetal1", 392.88, 800.00],
    ["TopMetal1", 392.88, 1000.00],
    ["TopMetal1", 392.88, 1200.00],
    ["TopMetal1", 392.88, 1400.00],
    ["TopMetal1", 392.88, 1600.00],
    ["TopMetal1", 392.88, 1800.00],
    ["TopMetal1", 392.88, 2000.00],
    ["TopMetal1", 332.40, 200.00],
    ["TopMetal1", 332.40, 400.00],
    ["TopMetal1", 332.40, 600.00],
    ["TopMetal1", 332.40, 800.00],
    ["TopMetal1", 332.40, 1000.00],
    ["TopMetal1", 332.40, 1200.00],
    ["TopMetal1", 332.40, 1400.00],
    ["TopMetal1", 332.40, 1600.00],
    ["TopMetal1", 332.40, 1800.00],
    ["TopMetal1", 332.40, 2000.00],
    ["TopMetal1", 271.92, 200.00],
    ["TopMetal1", 271.92, 400.00],
    ["TopMetal1", 271.92, 600.00],
    ["TopMetal1", 271.92, 800.00],
    ["TopMetal1", 271.92, 1000.00],
    ["TopMetal1", 271.92, 1200.00],
    ["TopMetal1", 271.92, 1400.00],
    ["TopMetal1", 271.92, 1600.00],
    ["TopMetal1", 271.92, 1800.00],
    ["TopMetal1", 271.92, 2000.00],
    ["TopMetal1", 211.44, 200.00],
    ["TopMetal1", 211.44, 400.00],
    ["TopMetal1", 211.44, 600.00],
    ["TopMetal1", 211.44, 800.00],
    ["TopMetal1", 211.44, 1000.00],
    ["TopMetal1", 211.44, 1200.00],
    ["TopMetal1", 211.44, 1400.00],
    ["TopMetal1", 211.44, 1600.00],
    ["TopMetal1", 211.44, 1800.00],
    ["TopMetal1", 211.44, 2000.00],
    ["TopMetal1", 150.96, 200.00],
    ["TopMetal1", 150.96, 400.00],
    ["TopMetal1", 150.96, 600.00],
    ["TopMetal1", 150.96, 800.00],
    ["TopMetal1", 150.96, 1000.00],
    ["TopMetal1", 150.96, 1200.00],
    ["TopMetal1", 150.96, 1400.00],
    ["TopMetal1", 150.96, 1600.00],
    ["TopMetal1", 150.96, 1800.00],
    ["TopMetal1", 150.96, 2000.00],
    ["TopMetal1", 90.48, 200.00],
    ["TopMetal1", 90.48, 400.00],
    ["TopMetal1", 90.48, 600.00],
    ["TopMetal1", 90.48, 800.00],
    ["TopMetal1", 90.48, 1000.00],
    ["TopMetal1", 90.48, 1200.00],
    ["TopMetal1", 90.48, 1400.00],
    ["TopMetal1", 90.48, 1600.00],
    ["TopMetal1", 90.48, 1800.00],
    ["TopMetal1", 90.48, 2000.00],
    ["TopMetal1", 30.00, 200.00],
    ["TopMetal1", 30.00, 400.00],
    ["TopMetal1", 30.00, 600.00],
    ["TopMetal1", 30.00, 800.00],
    ["TopMetal1", 30.00, 1000.00],
    ["TopMetal1", 30.00, 1200.00],
    ["TopMetal1", 30.00, 1400.00],
    ["TopMetal1", 30.00, 1600.00],
    ["TopMetal1", 30.00, 1800.00],
    ["TopMetal1", 30.00, 2000.00],
]

# SPEED GRADE
# The project's own goal of release 1.2: the core clock closes at 170 MHz, within the specification's longest
# period of 6.45 ns, so that one layout serves both grades
[[goal]]
figure = "period_ns"
max = 5.88

# POWER GOALS
# The project's own goals of release 1.1 at the workload and corner of release 1.0 (100.1 mW, clock 16.5 mW),
# kept at the core period of release 1.2
[[goal]]
figure = "power_mw"
max = 92

[[goal]]
figure = "clock_power_mw"
max = 14.5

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

[[allow]]
what = "unread_input"
names = ["chn_data[197]", "chn_data[198]", "chn_data[199]"]
reason = "the vector format reserves these bits, and the specification says the block ignores them"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test mode has no function beyond scan_en in this block: the clock gates take their test enable from scan_en, and the resets are synchronous, so shift needs no reset bypass"
