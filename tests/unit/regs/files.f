tb/models/AO22x1_ASAP7_75t_R.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/INVx1_ASAP7_75t_R.v
tb/models/fakeregfile_128x64.v
tb/models/fakeregfile_64x64.v
rtl/sdb_sync.sv
rtl/sdb_toggle_sync.sv
rtl/sdb_reset_sync.sv
rtl/sdb_ram_128x64.sv
rtl/sdb_ram_64x64.sv
rtl/sdb_mbist.sv
rtl/sdb_core_regs.sv
rtl/sdb_apb_regs.sv
tests/unit/regs/regs_crossing_path.sv
tests/unit/regs/sdb_regs_tb.sv
