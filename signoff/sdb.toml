# Sign-off configuration of the shot density binner, one flat level

include = "signoff/sdb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sdb_synth.v"
def = "build/flow/route/sdb_final.def"
gds = "build/flow/route/sdb_final.gds"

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

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Bank buffers, two a bank
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# Shot FIFO, one a slot
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[power]
workload = "test=virus"
