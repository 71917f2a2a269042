include = ["signoff/pte_lane.limits.toml", "signoff/pte_lane.common.toml"]
design = "designs/pte_lane.json"

# The partition of release 1.4, from the RTL copy with the repairs.
[files]
synth = "build/pte_lane/synth.v"
def = "build/pte_lane/final.def"
gds = "build/pte_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pte_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pte_lane.shift.sdc"]

# PORT BUDGETS
# Derived from the top's lane budget and from the core_clk cycle shared with the band.
[[timing.port]]
name = "lane_word*"
modes = ["func"]
input_ns = [-0.02, 1.13]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "core_lane_en"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "core_time*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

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
