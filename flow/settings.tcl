# Settings of the grade being built
# Release 1.0's values stand in the stage scripts as each setting's default. A grade's own file, named by
# SDB_FLOW_SETTINGS, sets grade(NAME) for what it changes.

if {[info exists ::env(SDB_FLOW_SETTINGS)] && $::env(SDB_FLOW_SETTINGS) ne ""} {
    source $::env(SDB_FLOW_SETTINGS)
}

proc setting {name default} {
    if {[info exists ::grade($name)]} {
        return $::grade($name)
    }
    return $default
}
