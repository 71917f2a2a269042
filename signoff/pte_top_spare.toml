include = ["signoff/pte_top.limits.toml", "signoff/pte_top.common.toml"]
name = "pte_top_spare"
design = "designs/pte_top_spare.json"

# RELEASE 1.3 BASE LAYERS
# Release 1.1's function, implemented anew at 888 ps on release 1.0's partition layout, with
# groups of spare cells among the top's registers.
[files]
synth = "build/pte_top_spare/synth.v"
def = "build/pte_top_spare/final.def"
gds = "build/pte_top_spare/final.gds"

# The base layers drop into release 1.1's place on the chip.
[frozen]
start = "build/pte_top_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGETS OF THE BASE LAYERS
[[goal]]
figure = "setup_slack_ns"
min = 0.0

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
