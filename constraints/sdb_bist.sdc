# Memory BIST at core speed: the BIST engine owns the macro ports
set sdb_mode bist
source [file join [file dirname [info script]] sdb_common.sdc]
