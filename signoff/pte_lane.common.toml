# The part of the partition's sign-off configuration that both grades share. Each includes it
# after its own limits file, and gives its own files, modes and port budgets.

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf_write.write_gray"]
gated_by = ["unit_reset"]
reason = "EB write pointer in Gray code, one step per lane_clk word"

[[crossing]]
scheme = "qualified"
from = ["u_ebuf_write.g_entry*"]
reason = "EB words, written a word ahead of the Gray pointer that selects them for reading"

[[crossing]]
scheme = "synchroniser"
from = ["u_align.locked"]
gated_by = ["unit_reset"]
reason = "aligner lock state into core_clk for rec_locked"

[[crossing]]
scheme = "synchroniser"
from = ["u_train.train_lane"]
gated_by = ["unit_reset"]
reason = "rec_train level from the raw lane_clk word"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "u_reset.request"]
modes = ["func"]
reason = "lane reset pin and the core side's reset request (lane enable cleared, core reset, lane reset seen in core_clk), asserted asynchronously into the lane_clk synchronizer and the core_clk one"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.acknowledge_lane"]
reason = "four-phase acknowledge of the lane reset request, back into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.request", "u_status.acknowledge_lane"]
gated_by = ["unit_reset", "u_reset.lane_reset"]
reason = "four-phase handshake that carries the lock state and error count into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
reason = "lock state and error count, held in lane_clk while the status request is open"

[[crossing]]
scheme = "static"
from = ["proto_core", "err_limit_core"]
reason = "core_clk copy of LANE_CTRL, steady from the core datapath's release, after which lane_clk takes at least three copies of the steady value"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, and scan_en is low in functional mode"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no lane register has a field above bit 24"

# POWER
# The workload run's traffic at 405 MHz, from the first lane word to the last required record.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
