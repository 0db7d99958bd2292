include = "signoff/upl_lane.limits.toml"
design = "designs/upl_lane.json"

[files]
synth = "build/upl_lane/synth.v"
def = "build/upl_lane/final.def"
gds = "build/upl_lane/final.gds"

# margins held over the specification's bars
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[mode]]
name = "func"
sdc = ["constraints/upl_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upl_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# the period search: the workload run's window of full-width groups, between two figures that the
# bench prints
[power]
workload = "test=workload"
from_ns = "search_window_start_ns"
to_ns = "search_window_end_ns"

# lane budgets, derived from the top's in the lane's constraints: every port is registered at its pin
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
