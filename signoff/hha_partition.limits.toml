# Heavy-hitter aggregator partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 74000                    # twice the planned 37,000 cells per partition

[limits]
ir_drop_pct = 0.8                # the partition's share of 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"          # M7 over the partitions is left to the top

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833333             # 1.20 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Outline frozen at RTL freeze: 92.448 x 145.8 um, 62% utilization at floorplan
[[goal]]
figure = "die_area_um2"
max = 13479.0
