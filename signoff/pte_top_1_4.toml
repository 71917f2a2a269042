include = ["signoff/pte_top.limits.toml", "signoff/pte_top.common.toml"]
design = "designs/pte_top_1_4.json"

# RELEASE 1.4
# Release 1.3's function with the repairs, implemented anew at 888 ps on release 1.4's partition,
# with groups of spare cells among the top's registers.
[files]
synth = "build/pte_top_1_4/synth.v"
def = "build/pte_top_1_4/final.def"
gds = "build/pte_top_1_4/final.gds"

# TARGETS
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
