kind = "block"
kit = "ihp-sg13g2"
cells = 160000                 # twice the top level's own estimate of 80,000; the rotation units are hardened blocks

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop on each rail; the rotation unit has the other 1.5%

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.45               # 155 MHz core clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz register clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = ["chn_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "die_area_um2"
max = 7000000                  # the whole outline, macros included, under 7 mm2

[[goal]]
figure = "bench_rotation_units"
min = 2
max = 2                        # the derivative has two rotation units

[[goal]]
figure = "bench_vector_cycles"
max = 9                        # one vector accepted every 9 cycles

[[goal]]
figure = "decomposition_work"
value = "bench_channel_cycles * bench_rotation_units"
max = 8800                     # 2,200 cycles a channel at four units
