# Sign-off configuration of release 1.3's first metal-only change: ID revision 2 and STATUS bit 6 from the spare
# cells and tie pairs of the spare-cell base's routed database, with every other wire held

include = ["signoff/sdb_metal1.limits.toml", "signoff/sdb_power.toml", "signoff/sdb_fast_$workload.toml"]
design = "build/metal1/design.json"

# Bench run whose activity gives the power: virus for the drop, sustained for the power comparison
[vars]
workload = "virus"

# The synthesis of the change's patched sources, and the change's layout
[files]
synth = "build/metal1/synth/sdb_synth.v"
def = "build/metal1/route/sdb_final.def"
gds = "build/metal1/route/sdb_final.gds"

# The base's routed DEF as make rebuilds it (make metal1-start-check compares it with the recorded hash). Only pins
# are reconnected and the touched nets routed again on M2 to M5, so the base layers, the cells and the clock tree
# are the base's, and so is every wire on M1, M6 to M9 and their vias.
[frozen]
start = "build/spare/route/sdb_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "a metal-only change: the listed nets are the 17 nets that the change creates (metal1_*), the spares' tie nets that lose inputs, the count's QN nets that the OR taps and the ID and read data nets that it cuts; they are routed again, and their new vias onto cell pins put M1 pads inside the pins, which this check counts as M1 wiring while the merged M1 mask stays the base's (make mask-compare lists M2 to M5 and V1 to V4 alone, and fails on a pad that leaves its pin)"
except = ["metal1_*", "spare_c*_tie_net_*", "_000147_", "_000148_", "_000150_", "_000151_", "_000152_", "_000153_",
    "_000155_", "_000156_", "_000157_", "_000158_", "_000159_", "_000160_", "_000161_", "_000162_", "_000163_",
    "_000164_", "_000165_", "_000166_", "_000167_", "_000168_", "_000169_", "_000170_", "_000172_", "_000173_",
    "_000174_", "_000175_", "_000176_", "_000177_", "_000178_", "_011320_", "_011321_", "_011322_", "_011323_",
    "_015689_", "_015706_", "_015765_"]

# Own goals on the frozen figures: no cell added, removed, resized or moved, fill included
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change reconnects 73 pins of 61 nets, of which 17 are new and 2 leave the design; the plan's estimate of its
# nets is some 60, with a few for the router's choice of tie nets.
[[goal]]
figure = "nets_rerouted"
max = 64

[[mode]]
name = "func"
sdc = ["constraints/sdb_func.sdc"]
vars = { SDB_CORE_PERIOD_PS = "666.6" }

[[mode]]
name = "shift"
sdc = ["constraints/sdb_shift.sdc"]
vars = { SDB_CORE_PERIOD_PS = "666.6" }

[[mode]]
name = "bist"
sdc = ["constraints/sdb_bist.sdc"]
vars = { SDB_CORE_PERIOD_PS = "666.6" }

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

# The bench once more, with the lag check of SATURATED bound into the banks and the core registers, as in
# signoff/sdb_spare.toml. It runs in the coverage check's runs of the RTL, and finds nothing to bind to in the mutant
# check's flat design.
[[extra_bench]]
top = "sdb_tb"
files = ["build/metal1/src/tb/sdb_ref_pkg.sv", "build/metal1/src/tb/sdb_lag_check.sv", "build/metal1/src/tb/sdb_tb.sv"]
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
