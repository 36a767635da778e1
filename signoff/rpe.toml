# ----------------------------------------------------------------------------
# rpe.toml: sign-off configuration of the evaluator
# ----------------------------------------------------------------------------

include  = ["signoff/rpe.limits.toml", "signoff/rpe.sources.toml"]
design   = "design.json"
patience = 3

# -D layout=FOLDER judges another layout run under build/
[vars]
layout = "pnr"

[files]
synth = "build/synth/rpe_top.v"
def   = "build/$layout/6_final.def"
gds   = "build/$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpe_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rpe_mbist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "DLLx1 lockup latch between the ring_clk and clk parts of scan chain 0, added by the flow"

[[allow]]
what   = "unread_input"
names  = [
  "s0_tdata[240]", "s0_tdata[241]", "s0_tdata[242]", "s0_tdata[243]",
  "s0_tdata[244]", "s0_tdata[245]", "s0_tdata[246]", "s0_tdata[247]",
  "s0_tdata[248]", "s0_tdata[249]", "s0_tdata[250]", "s0_tdata[251]",
  "s0_tdata[252]", "s0_tdata[253]", "s0_tdata[254]", "s0_tdata[255]",
  "s1_tdata[240]", "s1_tdata[241]", "s1_tdata[242]", "s1_tdata[243]",
  "s1_tdata[244]", "s1_tdata[245]", "s1_tdata[246]", "s1_tdata[247]",
  "s1_tdata[248]", "s1_tdata[249]", "s1_tdata[250]", "s1_tdata[251]",
  "s1_tdata[252]", "s1_tdata[253]", "s1_tdata[254]", "s1_tdata[255]",
]
reason = "bits 255 to 240 of an ingress beat are reserved and not read"

# ----------------------------------------------------------------------------
# Clock and reset crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.upd_req", "u_config.upd_ack", "u_ring.cap_req", "u_config.cap_ack"]
reason = "four-phase request and acknowledge of the ring update and capture, each through a two-flop rpe_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.g_section[*].bytes"]
to     = ["u_lane_gen[*].u_lane.u_config.bounds", "u_lane_gen[*].u_lane.u_config.truth_table"]
reason = "ring bytes held stable from the update request until its acknowledge returns; the shadows load on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snap_reg"]
to     = ["u_ring.status_bytes"]
reason = "status snapshot held from the capture acknowledge until the request falls; the ring loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1"]
reason = "core reset, asserted asynchronously and released through rpe_reset_sync on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.stage1"]
reason = "ring reset, asserted asynchronously and released through rpe_reset_sync on ring_clk"

# ----------------------------------------------------------------------------
# Power of the logic and clock network
# ----------------------------------------------------------------------------

# Release 1.2 lowers the clock, sequential and combinational groups by at
# least 10% against release 1.1 (46.925 mW on the workload at TT, runs/
# run 32). The macro group is left out: its Liberty charges the clock pin
# on every edge, selected or not, and sign-off adds the requirements'
# estimate to it.
[[goal]]
figure = "logic_and_clock_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 42.23

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each own check of make signoff is seen failing on a deliberate test bug.
# The clock fault reruns the layout tool twice and waits for --release. The
# other layout faults edit a report, a DEF, a netlist or the LEF and take
# seconds, so they run with every sign-off that has the layout. The scan
# shift check has its cut chain in make signoff itself.

[[fault]]
name    = "collar_ignores_bit"
patch   = "tests/cases/faults/collar_ignores_bit.patch"
fails   = "bench"

[[fault]]
name    = "unreset_output_select"
patch   = "tests/cases/faults/unreset_output_select.patch"
command = "make reset-check SIM_DIR=build/sim_fault"
says    = "RESET CHECK FAIL"

[[fault]]
name    = "macro_out_of_stack"
build   = "python3 tests/cases/faults/macro_out_of_stack.py build/pnr/1_floorplan.def build/pnr/2_place.def"
command = "python3 scripts/check_floorplan.py"
says    = "lane 3 west stack not aligned"
needs   = ["build/pnr/1_floorplan.def", "build/pnr/2_place.def"]

[[fault]]
name    = "port_register_off_tree"
build   = "make layout-script SCRIPT=tests/cases/faults/port_register_off_tree.tcl"
command = "make clock-check-routed"
says    = "slow: port register"
needs   = ["build/pnr/5_eco.odb"]
release = true

[[fault]]
name    = "setup_miss_in_report"
build   = "python3 tests/cases/faults/setup_miss_in_report.py build/pnr/reports/5_eco_slack.rpt"
command = "python3 scripts/check_timing.py --slack build/pnr/reports/5_eco_slack.rpt --checks build/pnr/reports/5_eco_checks.rpt"
says    = "FAIL route_setup_func_slow"

[[fault]]
name    = "slvt_swap"
build   = "python3 tests/cases/faults/slvt_swap.py build/pnr/6_final.v"
command = "python3 scripts/slvt_share.py build/pnr/6_final.v"
says    = "SLVT share over the limit"
needs   = ["build/pnr/6_final.v"]

[[fault]]
name    = "lef_pin_swap"
build   = "python3 tests/cases/faults/lef_pin_swap.py build/views/rpe_top.lef"
command = "python3 scripts/check_lef_pins.py --def build/pnr/6_final.def --lef build/views/rpe_top.lef"
says    = "is s1_tdata[0] in the LEF and s0_tdata[0] in the DEF"
needs   = ["build/views/rpe_top.lef", "build/pnr/6_final.def"]

[[fault]]
name    = "merge_skips_cycle"
patch   = "tests/cases/faults/merge_skips_cycle.patch"
fails   = "bench"

# The goals check cannot be named by a fault, so the project's own check of
# the same goal (make check-power-goal) catches this one.
[[fault]]
name    = "clock_tree_upsized"
build   = "make layout-script SCRIPT=tests/cases/faults/clock_tree_upsized.tcl"
command = "make check-power-goal"
says    = "POWER GOAL FAIL"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.def", "build/signoff/rpe/activity/activity.tcl"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# Written by make views and copied into views/ by make views-update

[[rebuilt]]
committed = "views/rpe_top.lef"
built     = "build/views/rpe_top.lef"

[[rebuilt]]
committed = "views/rpe_top_slow.lib"
built     = "build/views/rpe_top_slow.lib"

[[rebuilt]]
committed = "views/rpe_top_typical.lib"
built     = "build/views/rpe_top_typical.lib"

[[rebuilt]]
committed = "views/rpe_top_fast.lib"
built     = "build/views/rpe_top_fast.lib"

[[rebuilt]]
committed = "views/rpe_top_func.sdc"
built     = "build/views/rpe_top_func.sdc"

[[rebuilt]]
committed = "views/rpe_top_mbist.sdc"
built     = "build/views/rpe_top_mbist.sdc"

[[rebuilt]]
committed = "views/rpe_top_shift.sdc"
built     = "build/views/rpe_top_shift.sdc"
