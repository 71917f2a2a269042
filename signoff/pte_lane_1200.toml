include = ["signoff/pte_lane_1200.limits.toml", "signoff/pte_lane.common.toml"]
design = "designs/pte_lane_1200.json"

# The 1.2 GHz grade signs off the partition's layout at core_clk 833 ps.
[files]
synth = "build/pte_lane/synth.v"
def = "build/pte_lane/final.def"
gds = "build/pte_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pte_lane_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pte_lane_1200.shift.sdc"]

# PORT BUDGETS
# Derived from the top's lane budget and from the core_clk cycle shared with the band, as the
# constraints derive them at 833 ps: an input arrives 428 ps after the mean edge and an output
# is due 522 ps before the next (39.4% and 50.7% of the cycle for the top, plus 100 ps of skew),
# and the core_clk scan ports keep half the cycle.
[[timing.port]]
name = "lane_word*"
modes = ["func"]
input_ns = [-0.02, 1.13]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.428]

[[timing.port]]
name = "core_lane_en"
modes = ["func"]
input_ns = [0.0, 0.428]

[[timing.port]]
name = "core_time*"
modes = ["func"]
input_ns = [0.0, 0.428]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.428]
output_ns = [0.0, 0.522]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.522]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
