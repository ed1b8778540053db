# pfb_top: beam distributor, reorder buffer, scrubber, fault collector and four pfb_beam partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.9
max_fanout = 20

[[timing.clock]]
name = "clk_samp"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_samp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan capture: scan_en low and test_mode high, both clocks from the tester at the shift rate
[[timing.clock]]
name = "clk_samp"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_ring"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "samp_*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "chan_*"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "fault_irq"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_channel_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 12

# outline at RTL freeze: 3,875.04 x 2,583.36 um (3:2), partitions at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 10011000
