# Functional mode: clk_core at 1.35 GHz, clk_apb at 100 MHz
set sdb_mode func
source [file join [file dirname [info script]] sdb_common.sdc]
