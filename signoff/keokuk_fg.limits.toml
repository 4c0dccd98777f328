# keokuk_fg: the specification's limits for the top level

kind  = "block"
kit   = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 of the top's own logic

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
ir_drop_pct = 2.3              # the top's share of 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.030]

# register ring clock, functional mode
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 5.0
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

# atom in, west edge
[[timing.port]]
name      = ["atom_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# force out, west edge
[[timing.port]]
name      = ["force_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

# grid load, north edge
[[timing.port]]
name      = ["grid_*"]
modes     = ["func"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.510]

# register ring, west edge, on ring_clk
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency, from the testbench's workload
[[goal]]
figure = "bench_atom_interval_cycles"
max    = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 28

[[goal]]
figure = "bench_max_latency_spread_cycles"
max    = 0

# die at RTL freeze: 582.336 x 288.09 um around eight partitions at 56%
[[goal]]
figure = "die_area_um2"
max    = 167766
