# Layout flow: functional timing with scan_en and test_mode free, so that repair also sees the shift paths
set sdb_mode flow
source [file join [file dirname [info script]] sdb_common.sdc]
