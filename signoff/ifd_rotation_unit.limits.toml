kind = "block"
kit = "ihp-sg13g2"
cells = 106000                 # twice the rotation unit's 53,000

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static drop on each rail; the top has the other 1.5%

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
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.2]
