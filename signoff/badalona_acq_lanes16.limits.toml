kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times the full-search power, since static drop scales with current

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 9.7

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
period_ns = 244.140625
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["sample_i*", "sample_q*"]
modes = ["func"]
input_ns = [0.0, 110.0]
against = "pin"

[[timing.port]]
name = ["ring_in", "ring_latch"]
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["ring_out", "done", "frontend_enable"]
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "pin"
optional = true

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Signals route on Metal1 to Metal5. The signal ports of a padded die are its bond pads on TopMetal2,
# which routing.top_layer would count, so the signal wire above Metal5 is bounded by goals instead.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_pass_cycles"
max = 4096

[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# Outline fixed at RTL freeze: a square die of 2,570.40 um from the 52% core utilization.
[[goal]]
figure = "die_area_um2"
max = 6606957

[[goal]]
figure = "die_side_difference_um"
value = "abs(die_width_um - die_height_um)"
max = 0

# The 16-lane grade covers 16 offsets a pass, so a 2,048-offset search takes 128 passes.
[[goal]]
figure = "bench_search_cycles"
max = 524288
