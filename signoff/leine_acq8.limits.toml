# ----------------------------------------------------------------------
# leine_acq8.limits.toml
# Sign-off limits of the eight-lane derivative
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
# Twice the estimate of about 105,000 synthesized cells at eight lanes
cells = 210000

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------

[limits]
ir_drop_pct = 2.5

[power]
corner = "slow_1p08V_125C"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.24]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_2"
load_ff = 20

# sample stream
[[timing.port]]
name      = "s_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# detection link
[[timing.port]]
name      = "d_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# register port
[[timing.port]]
name      = "r_*"
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_lanes"
min    = 8
max    = 8

# At most 23,000 cycles a candidate with eight lanes
[[goal]]
figure = "bench_candidate_cycles"
max    = 23000

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 62% starting utilization at eight lanes (about 1.72 mm2 of cells
# entering placement and 1.590 mm2 of macros) gives a core of about
# 5.34 mm2, and the die of a 1.6:1 outline about 5.47 mm2.
[[goal]]
figure = "die_area_um2"
min    = 5400000
max    = 5550000
