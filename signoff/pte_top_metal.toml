include = ["signoff/pte_top.limits.toml", "signoff/pte_top.common.toml"]
name = "pte_top_metal"
design = "designs/pte_top_metal.json"

# RELEASE 1.3
# The trigger count change as a metal-only ECO: spare cells of the base layers are rewired on
# their routed database. synth is the changed RTL's netlist, which equivalence compares with.
[files]
synth = "build/pte_top_metal/synth.v"
def = "build/pte_top_metal/final.def"
gds = "build/pte_top_metal/final.gds"

# No cell is added, removed, moved or resized, fill stays and the clock tree keeps its cells,
# places and sinks: only metal and vias change.
[frozen]
start = "build/pte_top_spare/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# TARGETS OF THE METAL ECO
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
