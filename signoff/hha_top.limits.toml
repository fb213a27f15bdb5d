# Heavy-hitter aggregator top: merge engine, query control and APB registers over eight partitions
kind = "block"
kit = "asap7"
cells = 50000                    # twice the planned 25,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.7                # the top's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833333             # 1.20 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0                 # APB at 100 MHz, asynchronous to the core
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Tuple channels: the scan engines are adjacent
[[timing.port]]
name = ["tuple*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Result stream: the writer is across the die
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# APB4 slave, from the control bus
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports in both modes
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_tuples_per_cycle"
min = 8.0

[[goal]]
figure = "tuple_rate_gps"
value = "bench_tuples_per_cycle / period_ns"
min = 9.6

# Outline frozen at RTL freeze: 540.864 x 338.040 um, 1.6:1 over the partitions' outlines
[[goal]]
figure = "die_area_um2"
max = 182834.0
