# pfb_beam: one beam's channelizer partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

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

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline at RTL freeze: 1,210.08 x 1,213.38 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1468500
