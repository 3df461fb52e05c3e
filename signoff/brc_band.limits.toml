kind = "block"
kit = "asap7"
# twice the planned 22,000 cells, as a ceiling
cells = 44000

# static IR drop, 3% shared as 1.0% here and 2.0% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# crossings at the faster clock's period
[timing]
max_delay_ns = 0.888888

# 1.125 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888888
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.777777
uncertainty_ns = [0.008, 0.053334]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze: 61.128 x 99.360 um, the frozen cell area at 58%
[[goal]]
figure = "die_area_um2"
max = 6074.0
