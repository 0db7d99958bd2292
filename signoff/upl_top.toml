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

# the hardened lane: its abstract, and its timing views written one corner a session, from the
# routed lane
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

# the power figure is the period-search workload in func; -D power_workload=+test=lanes_off
# -D power_mode=learner_off gives the power with the lanes powered down
[vars]
power_workload = "test=workload"
power_mode = "func"

[power]
workload = "$power_workload"
mode = "$power_mode"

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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is decoded"

# clock-domain crossings, as the specification's crossing table lists them
[[crossing]]
scheme = "static"
modes = ["learner_off"]
from = ["g_lane[*].u_status_cdc.lock_core"]
reason = "in learner_off the clamps hold every lane output at 0, so the lock bit into its synchronizer is constant"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_command_cdc.acknowledge", "g_lane[*].u_command_cdc.request", "g_lane[*].u_settings_cdc.acknowledge", "g_lane[*].u_settings_cdc.update", "g_lane[*].u_status_cdc.acknowledge", "g_lane[*].u_status_cdc.lock_core", "g_lane[*].u_status_cdc.request", "u_global.clamp_en", "u_global.lane_rst", "u_power.clamp_active", "u_power.ready", "u_preload_cdc.acknowledge", "u_preload_cdc.update", "u_snapshot_cdc.done", "u_snapshot_cdc.request"]
reason = "handshake toggles, LOCK, READY, CLAMP_ACTIVE, CLAMP_EN and LANE_RST, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset_core.u_sync.stage1"]
reason = "hresetn enters clk_core through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_sync.stage1", "u_core_reset_hclk.u_sync.stage1"]
reason = "rst_core_n is asynchronous and enters each domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_global.preload_high", "u_global.preload_low"]
to = ["u_preload_cdc.shadow"]
reason = "PRELOAD is held while its update toggle crosses, and the shadow loads on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_regs.lag_max", "g_lane[*].u_regs.lag_min", "g_lane[*].u_regs.lock_words", "g_lane[*].u_regs.slip_bits", "g_lane[*].u_regs.slip_words", "g_lane[*].u_regs.threshold", "g_lane[*].u_regs.tolerance"]
to = ["g_lane[*].u_settings_cdc.shadow"]
reason = "a lane's settings are held while its update toggle crosses, and the shadow loads on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_command_cdc.command"]
to = ["g_lane[*].u_command_cdc.check", "g_lane[*].u_command_cdc.clear", "g_lane[*].u_command_cdc.learn", "g_lane[*].u_command_cdc.stop"]
reason = "the command code is held while its request toggle crosses, and the pulses are taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_status_cdc.held"]
to = ["g_lane[*].u_status_cdc.status"]
reason = "the status group is held while its request toggle crosses, and the hclk copy loads on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_counters.u_bits.snapshot_high", "g_lane[*].u_counters.u_bits.snapshot_low", "g_lane[*].u_counters.u_bits.snapshot_middle", "g_lane[*].u_counters.u_bits.snapshot_wrap", "g_lane[*].u_counters.u_errors.snapshot_high", "g_lane[*].u_counters.u_errors.snapshot_low", "g_lane[*].u_counters.u_errors.snapshot_middle", "g_lane[*].u_counters.u_errors.snapshot_wrap"]
to = ["hrdata"]
reason = "snapshots change only while SNAP_BUSY is set, which clears on the synchronized done toggle, and snapshot reads wait while it is set"
