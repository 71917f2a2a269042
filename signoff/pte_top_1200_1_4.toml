include = ["signoff/pte_top_1200.limits.toml", "signoff/pte_top.common.toml"]
design = "designs/pte_top_1200_1_4.json"

# The 1.2 GHz grade of release 1.4: release 1.1's function with the repairs, implemented anew
# with core_clk at 833 ps on release 1.4's partition.
[files]
synth = "build/pte_top_1200_1_4/synth.v"
def = "build/pte_top_1200_1_4/final.def"
gds = "build/pte_top_1200_1_4/final.gds"

# The grade takes the place of the 1.125 GHz top on the chip.
[frozen]
start = "build/pte_top_1_4/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGETS OF THE GRADE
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
sdc = ["constraints/pte_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pte_top_1200.shift.sdc"]

# PARTITION
# Both partition runs judge the same GDS, so the report of the one at 833 ps is named.
[[macro]]
name = "pte_lane"
lef = "build/pte_lane/abstract/pte_lane.lef"
gds = "build/pte_lane/final.gds"
report = "build/signoff/pte_lane_1200/report.json"
lib = { slow = "build/pte_lane/abstract/pte_lane_slow.lib", typical = "build/pte_lane/abstract/pte_lane_typical.lib", fast = "build/pte_lane/abstract/pte_lane_fast.lib" }
