include = "signoff/huacho_rast.limits.toml"
design = "designs/huacho_rast.json"
# The top holds sixteen walkers: every tool of the run gets three times its usual time-out.
patience = 3

# The flow's folder and the walker's views can be moved with -D, as the
# flow's TOP_WORK and WALKER_VIEWS can.
[vars]
top_results = "build/flow/huacho_rast/results/asap7/huacho_rast/base"
walker_views = "build/flow/rast_walker/views"
walker_gds = "build/flow/rast_walker/results/asap7/rast_walker/base/6_final.gds"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/huacho_rast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huacho_rast_shift.sdc"]

[[macro]]
name = "rast_walker"
lef = "$walker_views/rast_walker.lef"
gds = "$walker_gds"
lib = { slow = "$walker_views/rast_walker_ss.lib", typical = "$walker_views/rast_walker_tt.lib", fast = "$walker_views/rast_walker_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and chains are added in the layout"
