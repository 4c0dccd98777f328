# bank_partition: the specification's limits for the hardened partition

kind  = "block"
kit   = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.7              # the partition's share of 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# core clock, functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.030]

# any other clock, functional mode
[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: 136.512 x 112.32 um for 56% utilization
[[goal]]
figure = "die_area_um2"
max    = 15334
