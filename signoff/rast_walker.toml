include = "signoff/rast_walker.limits.toml"
design = "designs/rast_walker.json"

[files]
synth = "build/flow/rast_walker/results/asap7/rast_walker/base/1_2_yosys.v"
odb = "build/flow/rast_walker/results/asap7/rast_walker/base/6_final.odb"
gds = "build/flow/rast_walker/results/asap7/rast_walker/base/6_final.gds"

# PORT BUDGETS
# Derived from the top's cycle: each side of a register-to-register crossing
# gets 470 ps of the 970 ps left after setup uncertainty (doc/spec.rst, Budgets).
[[timing.port]]
name = "quad_ready"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "quad_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "credit"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/rast_walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_walker_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and chains are added in the layout"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves through a latch that is open while clk is low, so the next walker's first scan flip-flop takes the bit half a cycle after the edge"
