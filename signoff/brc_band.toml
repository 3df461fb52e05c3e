include = "signoff/brc_band.limits.toml"
design = "designs/brc_band.json"
patience = 2

[files]
synth = "build/brc_band/synth/brc_band.v"
def = "build/brc_band/final/brc_band.def"
gds = "build/brc_band/final/brc_band.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/brc_band.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_band.shift.sdc"]

# port budgets
# The functional budgets split the core cycle with the top, as the constraints
# derive. Lanes keep the top's budget against the rx clock pin.
[[timing.port]]
name = ["core_clk", "rx_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.69, 0.73]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.732221]
output_ns = [0.0, 0.732221]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# elastic buffer
[[crossing]]
scheme = "synchroniser"
from = ["*wr_gray*", "*rd_gray*"]
reason = "Gray pointers of the elastic buffer change one bit per word, so a synchronizer sees the old or the new count. A clear zeroes a pointer in one step, but only once the other side is blocked by the handshake: a side zeroes its pointer when it sees the other side's request, or for its own request when it sees the acknowledge. The other side then judges nothing from the pointer until a cycle after it has seen the request and the acknowledge fall, and the jump leaves no later than that fall and is bounded at 120 ps"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_request", "*wr_acknowledge", "*rd_request", "*rd_acknowledge"]
reason = "clear handshake of the elastic buffer: each level is held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["*stored_data*", "*stored_marker*"]
reason = "an entry is read only after the synchronized write pointer shows it written, and it does not change until the read pointer passes it"

# resets
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "the lane reset comes straight from a top pin and is asserted asynchronously, released through its synchronizer"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch that holds its last bit for half a cycle, so the next chain segment can take it on any clock tree"

[[allow]]
what = "unread_input"
names = ["lo_phase[16]", "lo_phase[17]", "lo_phase[18]", "lo_phase[19]", "lo_phase[20]", "lo_phase[21]", "lo_phase[22]", "lo_phase[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the correction takes only the fraction of a turn of the LO phase, and no band register is wider than 24 bits, so the port's upper bits are unused"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops and are stitched into eight chains in the layout flow, and the RTL ties the scan outputs low"

# Release 1.2 takes a tenth of the partition's power out
[[goal]]
figure = "power_mw"
max = 8.84
