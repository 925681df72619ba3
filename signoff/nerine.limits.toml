kind = "block"
kit = "ihp-sg13g2"
# planned size, corrected at the first synthesis: LANES = 2 places about 56,000 cells; twice that
cells = 112000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% per rail at 1.25 x peak power, held at the workload's power
[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# adc bus, to the adc forwarded clock
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "adc_frame"
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"

# downlink, to the link clock
[[timing.port]]
name = "dl_data*"
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "dl_strobe"
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"

# uplink, to the forwarded uplink clock
[[timing.port]]
name = "ul_data*"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "ul_valid"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "pin"

# scan chains in and out, to the core clock pad
[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "ul_data*"
modes = ["shift"]
output_ns = [0.0, 10.0]
against = "pin"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# one line point is 8 x LANES complex outputs
[[goal]]
figure = "bench_line_point_cycles"
max = 320

# Die outline at 52% utilization of the free area, taken from the cell area of the final layout
# (0.961 mm2 after clock trees, hold cells and the post-route ECO), about 2,868 x 2,780 um. The
# cell area at RTL freeze (0.882 mm2 as placed) left the final layout at 54.9%.
[[goal]]
figure = "die_area_um2"
max = 8000000
