include = "signoff/upl_top.limits.toml"
design = "designs/upl_top.json"
patience = 4

[files]
synth = "build/upl_top/synth.v"
def = "build/upl_top/final.def"
gds = "build/upl_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/upl_top_func.sdc"]

[[mode]]
name = "learner_off"
sdc = ["constraints/upl_top_learner_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upl_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the hardened lane: its abstract and timing views are written from the placed lane in CI and
# from the routed lane (LANE_VIEW_SOURCE=route) for the top's clock tree and routing
[[macro]]
name = "upl_lane"
lef = "build/upl_top/lane/upl_lane.lef"
gds = "build/upl_lane/final.gds"
lib = { slow = "build/upl_top/lane/upl_lane_ss.lib", typical = "build/upl_top/lane/upl_lane_tt.lib", fast = "build/upl_top/lane/upl_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

[power]
workload = "test=workload"

# ports that the specification gives no budget: hresetn as the rest of AHB-Lite, scan at half the period
[[timing.port]]
name = "hresetn"
modes = ["func", "learner_off"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_*"
modes = ["func", "learner_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# shift mode keeps the functional budgets in absolute time
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
