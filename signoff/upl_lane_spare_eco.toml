# A trial of a metal-only change with spare cells, on a copy of the routed lane (make
# spare-eco-trial). It is run with --only: the function, power and project checks belong to the lane
# itself (signoff/upl_lane.toml).
name = "upl_lane_spare_eco"
include = "signoff/upl_lane.limits.toml"
design = "designs/upl_lane.json"

[files]
synth = "build/upl_lane/synth.v"
def = "build/upl_lane/spare_eco/eco.def"
gds = "build/upl_lane/spare_eco/eco.gds"

# the start is the routed lane
[frozen]
start = "build/upl_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a metal-only change: spare cells are joined to the logic by new wires, and no cell is added or moved"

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

[power]
workload = "test=workload"

# the lane's budgets, as in its own configuration
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
