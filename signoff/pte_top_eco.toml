include = ["signoff/pte_top.limits.toml", "signoff/pte_top.common.toml"]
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

# PARTITION
# Both partition runs judge the same GDS, so the report of the one at 888 ps is named.
[[macro]]
name = "pte_lane"
lef = "build/pte_lane/abstract/pte_lane.lef"
gds = "build/pte_lane/final.gds"
report = "build/signoff/pte_lane/report.json"
lib = { slow = "build/pte_lane/abstract/pte_lane_slow.lib", typical = "build/pte_lane/abstract/pte_lane_typical.lib", fast = "build/pte_lane/abstract/pte_lane_fast.lib" }
