include = "signoff/pte_top.limits.toml"
name = "pte_top_eco"
design = "designs/pte_top_eco.json"

[files]
synth = "build/pte_top_eco/synth.v"
def = "build/pte_top_eco/final.def"
gds = "build/pte_top_eco/final.gds"

# RELEASE 1.0 LAYOUT
# The ECO adds the deskew memories' read clock gates and their enables' hold buffers. Each
# gate replaces the buffers that drove its memory's read clock pin alone, the leaf buffer of
# lane 0 and a leaf and a padding buffer of every other lane, so those cells are removed.
[frozen]
start = "build/pte_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_leaf_0__06023_", "clkbuf_leaf_1__06023_", "clkbuf_leaf_2__06023_",
  "clkbuf_leaf_4__06023_", "clkbuf_leaf_5__06023_", "clkbuf_leaf_6__06023_", "clkbuf_leaf_7__06023_",
  "clkbuf_leaf_8__06023_", "sram_clock_delay09051", "sram_clock_delay19052", "sram_clock_delay29053",
  "sram_clock_delay39054", "sram_clock_delay49055", "sram_clock_delay59056", "sram_clock_delay69057"]
reason = "each read clock gate takes the place of the buffers that drove its memory's read clock pin alone"

# TARGETS OF THE ECO
# Setup no lower than release 1.0's, hold met everywhere, insertion within the plan's bound.
[[goal]]
figure = "setup_slack_ns"
min = 0.013969

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_latency_ns"
max = 0.600

[[mode]]
name = "func"
sdc = ["constraints/pte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pte_top.shift.sdc"]

# PORT BUDGETS
# The specification's budgets come first from the included limits. These give the scan ports in
# functional mode, every port's driver and load, and the functional pins in shift mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "pte_lane"
lef = "build/pte_lane/abstract/pte_lane.lef"
gds = "build/pte_lane/final.gds"
lib = { slow = "build/pte_lane/abstract/pte_lane_slow.lib", typical = "build/pte_lane/abstract/pte_lane_typical.lib", fast = "build/pte_lane/abstract/pte_lane_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
gated_by = ["u_core_reset_stages.rst_n"]
reason = "AHB-Lite access request, four-phase into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_write", "u_ahb_slave.hold_addr", "u_ahb_slave.hold_wdata"]
reason = "access fields held in hclk from the request until the acknowledge has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.ack"]
gated_by = ["u_ahb_reset_stages.rst_n"]
reason = "four-phase acknowledge back into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.ack_rdata", "u_ahb_bridge.ack_error"]
reason = "read data and response held in core_clk while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "core and AHB-Lite resets, asserted asynchronously into each domain's synchronizer, core_rst_n into hclk as well"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["u_lane*.lane_rst_n"]
reason = "each lane reset pin goes straight to its partition, whose own reset synchronizers are checked in the partition's run"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and scan_en is low in functional mode"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, and the slave takes SEQ as NONSEQ"

# COVERAGE
[[coverage.exclude]]
module = "fakeregfile_64x64"
text = ["if (read_rise != read_fall && read_addr == waddr_in) begin", "? {64{1'bx}} : read_word"]
reason = "the register file model's read-during-write branches are reached only by a design fault, which the model reports as an error"
