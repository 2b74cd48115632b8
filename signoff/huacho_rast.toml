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

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the top's own chains 8 and 9 each leave through a latch that is open while clk is low, so the bit reaches scan_out half a cycle after the edge, as each walker's chains do"

# UNUSED LINK BITS
[[allow]]
what = "unread_input"
names = ["tri_data[339]", "tri_data[340]", "tri_data[341]", "tri_data[342]", "tri_data[343]", "tri_data[344]", "tri_data[345]", "tri_data[346]", "tri_data[347]", "tri_data[348]", "tri_data[349]", "tri_data[350]", "tri_data[351]", "tri_data[352]", "tri_data[353]", "tri_data[354]", "tri_data[355]", "tri_data[356]", "tri_data[357]", "tri_data[358]", "tri_data[359]", "tri_data[360]", "tri_data[361]", "tri_data[362]", "tri_data[363]", "tri_data[364]", "tri_data[365]", "tri_data[366]", "tri_data[367]", "tri_data[368]", "tri_data[369]", "tri_data[370]", "tri_data[371]", "tri_data[372]", "tri_data[373]", "tri_data[374]", "tri_data[375]", "tri_data[376]", "tri_data[377]", "tri_data[378]", "tri_data[379]", "tri_data[380]", "tri_data[381]", "tri_data[382]", "tri_data[383]"]
reason = "bits 339 to 383 of the triangle link carry no field of either packet; the interface specification (Triangle link packets) says that bits not listed are ignored"
