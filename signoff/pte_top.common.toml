# The part of the top's sign-off configuration that every top shares: release 1.0's, the read
# clock ECO's and the 1.2 GHz grade's. Each includes it after its own limits file, and gives its
# own files, modes and partition views.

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
reason = "read data and response held in core_clk from the access's end until the next access, through a core reset as well, so they are steady while hclk can see the acknowledge high"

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
