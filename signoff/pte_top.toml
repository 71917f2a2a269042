include = ["signoff/pte_top.limits.toml", "signoff/pte_top.common.toml"]
design = "designs/pte_top.json"

[files]
synth = "build/pte_top/synth.v"
def = "build/pte_top/final.def"
gds = "build/pte_top/final.gds"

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
