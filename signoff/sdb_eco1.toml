# Sign-off configuration of release 1.1: the SATURATED count as a functional ECO on release 1.0's routed database

include = ["signoff/sdb_eco1.limits.toml", "signoff/sdb_power.toml", "signoff/sdb_$workload.toml"]
design = "build/eco/src/design.json"

# Bench run whose activity gives the power: virus for the drop, sustained for the power comparison
[vars]
workload = "virus"

# The patched copy's synthesis, and the ECO's layout
[files]
synth = "build/eco/synth/sdb_synth.v"
def = "build/eco/route/sdb_final.def"
gds = "build/eco/route/sdb_final.gds"

# Release 1.0's routed DEF as make rebuilds it (make start-check compares it with the release's hash)
[frozen]
start = "build/flow/route/sdb_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the new flops and the gates of the changed cones (eco1_*), the post-route repair's buffers (eco1_repair_*) and the clock and scan pins of the new flops, and removes the old read mux of rsp_rdata and APB decode gates whose loads the new cones took over"
except = [
    # new flops of the patch, on clk_core leaves of their own
    "g_bank*saturated_lanes*",
    "u_core_regs.saturated_*",
    # dead gates swept once the changed registers took their new cones (eco/eco.tcl, cells removed)
    "_070747_", "_070748_", "_071152_", "_071153_", "_071154_", "_071155_", "_071156_", "_071157_",
    "_071158_", "_071159_", "_071160_", "_071161_", "_071162_", "_071163_", "_071164_", "_071165_",
    "_084874_", "_084875_", "_084877_", "_084879_", "_084880_", "_084905_", "_084906_", "_085136_",
    "_085138_", "_085139_", "_085140_", "_085141_", "_096695_", "_096696_", "_096697_", "_096698_",
    "_096699_", "_096700_", "_096701_", "_096702_", "_096703_", "_096704_", "_096705_", "_096706_",
    "_096707_", "_096708_", "_096709_", "_096710_", "_096711_", "_096712_", "_096713_", "_096714_",
    "_096715_", "_096716_", "_096717_", "_096718_", "_096719_", "_096720_", "_096721_", "_096722_",
    "_096723_", "_096724_", "_096725_", "_096726_", "_096727_", "_096728_", "_096729_", "_096730_",
    "_096731_", "_096732_", "_096733_", "_096734_", "_096735_", "_096736_", "_096737_", "_096738_",
    "_096739_", "_096740_", "_096741_", "_096742_", "_096743_", "_096744_", "_096745_", "_096746_",
    "_096747_", "_096748_", "_096749_", "_096750_", "_096751_", "_096752_", "_096753_", "_096754_",
    "_096755_", "_096756_", "_096757_", "_096758_", "_096759_", "_096995_", "_096996_", "_096997_",
    "_096998_", "_096999_", "_097000_", "_097003_", "_097004_", "_097005_", "_097006_", "_097025_",
    "_104044_", "_104046_", "_104553_", "hold13138", "hold13235", "hold8954", "hold9024", "rebuffer1299",
    "rebuffer3679", "rebuffer6109", "rebuffer894",
]

# Own goals on the frozen figures
# No start cell moves for the change: every start cell is locked while the new cells are legalized.
[[goal]]
figure = "cells_moved"
max = 0

# The patch's synthesis brings 462 cells (68 flops and the 394 gates of their cones, eco/changes.py), and the
# two repairs buffer the new wires and the new scan links: at most 60% more.
[[goal]]
figure = "cells_added"
max = 739

# The cones' nets in the patch's synthesis are 791 (488 new and 303 start nets that they read); the swept gates'
# nets, the new clock and scan pins and the repairs' buffers may reach three times that.
[[goal]]
figure = "nets_rerouted"
max = 2373


[[mode]]
name = "func"
sdc = ["constraints/sdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sdb_bist.sdc"]

# Clock, reset and test pins. The locked budgets cover the data buses in these modes and every port in shift;
# these pins carry no data budget here, only the tester's driver and load.
[[timing.port]]
name = "clk_*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Outside shift the tester drives and samples the scan pins like the shot bus; the APB chain's pins get the
# APB's 5 ns in the SDC, which covers this too
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The bench once more, with the lag check of SATURATED bound into the banks and the core registers. The sign-off's
# bench sees the ports alone, so the check runs here, in the coverage check's runs of the RTL. The mutant check runs
# this bench too, on a flat design in which the binds find nothing.
[[extra_bench]]
top = "sdb_tb"
files = ["build/eco/src/tb/sdb_ref_pkg.sv", "build/eco/src/tb/sdb_lag_check.sv", "build/eco/src/tb/sdb_tb.sv"]
defines = ["SDB_LAG_CHECK=1"]
timescale = "1ns/1ps"
plusargs = ["+test=sustained", "+test=virus", "+test=latency", "+test=random", "+test=malformed", "+test=ready_stress",
    "+test=apb", "+test=bist", "+test=bist_fault +ram_fault_64=5:7", "+test=resets", "+test=model", "+test=saturation"]

# Register file views from `make register-file-views`, without power: each register file draws the
# specification's fixed figure (power.macro_mw) alone.

# Bank buffers, two a bank
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# Shot FIFO, one a slot
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# Reserved slot bits
[[allow]]
what = "unread_input"
names = ["shot_data[54]", "shot_data[55]", "shot_data[56]", "shot_data[57]", "shot_data[58]", "shot_data[59]", "shot_data[60]", "shot_data[61]", "shot_data[62]", "shot_data[63]", "shot_data[118]", "shot_data[119]", "shot_data[120]", "shot_data[121]", "shot_data[122]", "shot_data[123]", "shot_data[124]", "shot_data[125]", "shot_data[126]", "shot_data[127]"]
reason = "bits 63:54 of each slot are reserved and ignored by the specification's slot format"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_toggle", "u_core_regs.ack_toggle"]
reason = "request and acknowledge toggles of the register access, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_write", "u_apb_regs.req_wdata"]
reason = "request words held by the APB side from the request toggle until the acknowledge; the core reads them only on a synchronized toggle change"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rsp_rdata"]
reason = "response word held by the core from before the acknowledge toggle flips; the APB side reads it only on a synchronized toggle change"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_core_n"]
reason = "core reset pin, asserted asynchronously into the core reset synchronizer and each port gate, and sampled by a two-flop synchronizer on clk_apb"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_apb_n"]
reason = "APB reset pin, asserted asynchronously into the APB reset synchronizer, and sampled by a two-flop synchronizer on clk_core"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement; the RTL declares the ports with scan_out tied low"
