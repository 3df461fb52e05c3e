kind = "block"
kit = "asap7"
# twice the planned 19,000 cells of the top's own, as a ceiling
cells = 38000

# static IR drop, 3% shared as 2.0% here and 1.0% in each partition
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# output FIFO SRAMs
[power]
macro_mw.fakeregfile_64x64 = 4.0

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
name = "acq_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "band*_rx_clk"
modes = ["func"]
period_ns = 1.777777
uncertainty_ns = [0.008, 0.053334]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# lanes, timed against the forwarded rx clock at its pin
[[timing.port]]
name = "band*_lane_*"
modes = ["func"]
input_ns = [0.71, 0.71]
against = "pin"

# composite output, timed against acq_clk at its pin
[[timing.port]]
name = "comp_ready"
modes = ["func"]
input_ns = [0.36, 0.36]
against = "pin"

[[timing.port]]
name = "comp_*"
modes = ["func"]
output_ns = [0.0, 0.36]
against = "pin"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.445, 0.445]
output_ns = [0.0, 0.445]

# eight composite samples every core cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# outline at RTL freeze: eight partitions of 61.128 x 99.360 um at 58% and a
# center region of 107.568 x 99.360 um at 52%, with 2.16 um channels and the
# margins, give a 615.6 x 102.6 um strip (6:1)
[[goal]]
figure = "die_area_um2"
max = 63161.0
