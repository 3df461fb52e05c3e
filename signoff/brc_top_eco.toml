include = ["signoff/brc_top.limits.toml", "signoff/brc_top.bumps.toml"]
name = "brc_top_eco$variant"
design = "designs/brc_top_eco$variant.json"
patience = 3

# The changed top ships with the partition of the metal-only ECO, whose
# layout a second stream merge of the same DEF takes in (ship). The base of
# release 1.3 is signed off with its own partition, as brc_top_eco-base:
#   signoff run signoff/brc_top_eco.toml -D variant=-base -D band=brc_band -D merged=final
[vars]
variant = ""
band = "brc_band_eco"
merged = "ship"

[files]
synth = "build/brc_top_eco/synth/brc_top.v"
def = "build/brc_top_eco/final/brc_top.def"
gds = "build/brc_top_eco/$merged/brc_top.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/brc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_top.shift.sdc"]

# macros
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "brc_band"
lef = "build/$band/final/brc_band.lef"
gds = "build/$band/final/brc_band.gds"
lib = { slow = "build/$band/final/brc_band_slow.lib", typical = "build/$band/final/brc_band_typical.lib", fast = "build/$band/final/brc_band_fast.lib" }
report = "build/signoff/$band/report.json"

# ports beyond the specification's budgets
[[timing.port]]
name = ["core_clk", "acq_clk", "band*_rx_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.445, 0.445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["shift"]
# 3 ns of the 10 ns shift cycle outside: the last lockup latch launches
# scan_out on the falling edge, 300 um from its port
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# output FIFO
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*", "*read_gray*"]
reason = "Gray pointers of the output FIFO change one bit per word, so a synchronizer sees the old or the new count. A clear zeroes a pointer in one step, but only once the other side is blocked by the handshake: a side zeroes its pointer when it sees the other side's request, or for its own request when it sees the acknowledge. The other side then judges nothing from the pointer until a cycle after it has seen the request and the acknowledge fall, and the jump leaves no later than that fall and is bounded at 120 ps"

[[crossing]]
scheme = "synchroniser"
from = ["*write_request", "*write_acknowledge", "*read_request", "*read_acknowledge"]
reason = "clear handshake of the output FIFO: each level is held until the other side answers"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "acq_rst_n"]
reason = "asserted asynchronously at the pins and released through each domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["band*_rx_rst_n"]
reason = "each lane reset passes straight to its partition, which synchronizes it and is checked at its own level"

# scan
[[crossing]]
scheme = "other"
from = ["u_band*.scan_out*", "scan_lockup_*"]
to = ["u_band*.scan_in*"]
reason = "the chains run from the top's segments through the partitions in turn, and carry data only in shift mode, where every register takes scan_clk"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends in a lockup latch that holds its last bit for half a cycle, so the next segment can take it on any clock tree"

[[inserted]]
hold = { scan_en = 0, "u_band*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops become scan flip-flops in the layout flow, and their eight chain segments are stitched in between the scan_in ports and the first partition's scan inputs"

# ECO on the routed top of release 1.0
# The swept gates are named as the top's synthesis and repair named them, so
# each rebuild of the top lists its own. scripts/eco_except.py writes the
# list from the ECO's report.
[frozen]
start = "build/brc_top/final/brc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the nine registers of ALIGN_LOST and ALIGN_LOSS_COUNT are new, each on the clock leaf of the nearest register of the configuration port whose leaf has room under the fanout limit; the other names are released gates of the eight changed read-data cones, which the ECO swept as dead (build/brc_top_eco/eco/reports/eco_patch.txt lists them)"
except = [
  "u_cfg_port.align_loss_count*", "u_cfg_port.status_sticky[5]$_SDFF_PP0_",
  "_27484_", "_27490_", "_27494_", "_27501_", "_27502_", "_27506_",
  "_27511_", "_27516_", "_27520_", "_27521_", "_27529_", "_27536_",
  "_27537_", "_27538_", "_27542_", "_27543_", "_27544_", "_27545_",
  "_27546_", "_27549_", "_27550_", "_27551_", "_27552_", "_27553_",
  "_27554_", "_27557_", "_27558_", "_27559_", "_27560_", "_27561_",
  "_27562_", "_27564_", "_27565_", "_27566_", "_27567_", "_27568_",
  "_27569_", "_27570_", "_27571_", "_27573_", "_27574_", "_27575_",
  "_27576_", "_27577_", "_27578_", "_27579_", "_27580_", "_27581_",
  "_27582_", "_27583_", "_27584_", "_27585_", "_27587_", "_27588_",
  "_27589_", "_27590_", "_27591_", "_27592_", "_27593_", "_27594_",
  "_27595_", "_27596_", "_27597_", "_27598_", "_27599_", "_27601_",
  "_27603_", "_27604_", "_27605_", "_27606_", "_27607_", "_27608_",
  "_27609_", "_27610_", "_27611_", "_27615_", "_27617_", "_27618_",
  "_27619_", "_27620_", "_27622_", "_27623_", "_27624_", "_27625_",
  "_27626_", "_27627_", "_27629_", "_27631_", "_27632_", "_27648_",
  "_27649_", "_27650_", "_27651_", "_27652_", "_27653_", "_27654_",
  "_27655_", "load_slew13485", "load_slew13491", "load_slew13498", "load_slew13501", "load_slew13502",
  "load_slew13503", "load_slew13505", "load_slew13511", "load_slew13512", "load_slew13927", "load_slew14604",
  "load_slew15241", "rebuffer12993", "rebuffer12994", "rebuffer12995", "rebuffer1344", "rebuffer1348",
  "rebuffer1351", "rebuffer1369", "rebuffer1370", "rebuffer1371", "rebuffer1374", "rebuffer1375",
  "rebuffer6546", "rebuffer6548", "rebuffer6549", "rebuffer6550", "rebuffer6551", "rebuffer8508",
  "rebuffer8839", "rebuffer8840", "rebuffer8841", "rebuffer8847", "rebuffer8848", "rebuffer8849",
  "rebuffer9756", "remap11828", "remap12698", "remap12699", "remap12700", "remap12701",
  "remap12702", "remap12703", "remap12717", "remap12737", "remap12738", "remap12739",
  "remap12740"
]

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Release 1.2: the block less eight times the partition's cut
[[goal]]
figure = "power_mw"
max = 131.0
