# A trial of a metal-only change with spare cells, on a copy of the routed top (make
# spare-eco-trial-top). It is run with --only on the layout, equivalence, deck and timing checks; the
# function, power, crossing and project checks belong to the top itself (signoff/upl_top.toml).
name = "upl_top_spare_eco"
include = "signoff/upl_top.limits.toml"
design = "designs/upl_top.json"
patience = 4

[files]
synth = "build/upl_top/synth.v"
def = "build/upl_top/spare_eco/eco.def"
gds = "build/upl_top/spare_eco/eco.gds"

# the start is the routed top
[frozen]
start = "build/upl_top/final.def"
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
sdc = ["constraints/upl_top_func.sdc"]

[[mode]]
name = "learner_off"
sdc = ["constraints/upl_top_learner_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upl_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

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

# the top's port budgets, as in its own configuration
[[timing.port]]
name = "hresetn"
modes = ["func", "learner_off"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_*"
modes = ["func", "learner_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
