# Functional mode: clk_core at the grade's period (1.35 GHz, or 1.5 GHz with SDB_CORE_PERIOD_PS=666.6), clk_apb at 100 MHz
set sdb_mode func
source [file join [file dirname [info script]] sdb_common.sdc]
