include = ["signoff/brc_top.limits.toml", "signoff/brc_top.bumps.toml"]
design = "designs/brc_top.json"
patience = 3

[files]
synth = "build/brc_top/synth/brc_top.v"
def = "build/brc_top/final/brc_top.def"
gds = "build/brc_top/final/brc_top.gds"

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
lef = "build/brc_band/final/brc_band.lef"
gds = "build/brc_band/final/brc_band.gds"
lib = { slow = "build/brc_band/final/brc_band_slow.lib", typical = "build/brc_band/final/brc_band_typical.lib", fast = "build/brc_band/final/brc_band_fast.lib" }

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
reason = "Gray pointers of the output FIFO change one bit per word, so a synchronizer sees the old or the new count. A clear zeroes a pointer in one step, but only once the other side is blocked by the handshake: a side zeroes its pointer when it sees the other side's request, or for its own request when it takes the acknowledge, which it does only once it has seen that acknowledge low since its previous request ended, or after it has held the request for eight of its own cycles after its reset, longer than the round trip, so the acknowledge answers this request. The other side then judges nothing from the pointer until a cycle after it has seen the request and the acknowledge fall, and the jump leaves no later than that fall and is bounded at 120 ps"

[[crossing]]
scheme = "synchroniser"
from = ["*write_request", "*write_acknowledge", "*read_request", "*read_acknowledge"]
reason = "clear handshake of the output FIFO: each level is held until the other side answers, a request takes an acknowledge only once it has seen it low since its previous request ended, or eight cycles after its reset, and a side answers only eight cycles after its own reset, so that no acknowledge of an earlier request is taken for it"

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
