# Scan shift: both clocks at 100 MHz from the tester
set sdb_mode shift
source [file join [file dirname [info script]] sdb_common.sdc]
