# Core reset to shot_ready and dens_valid through the port synchronizers' preset arcs, on a routed database

set corner slow
source [file dirname [info script]]/layout_corner.tcl
set ::clock_tree_built 1
set sdb_mode func
source constraints/sdb_common.sdc
read_spef $::env(RESET_SPEF)
set report $::env(RESET_REPORT)
source [file dirname [info script]]/sync_stages.tcl

# Second stage of each port synchronizer, found by query, as a pin pattern for the timer
proc second_stage_pin {sync pin} {
    lassign [sync_stages $sync] first second
    return [get_pins "[string map {[ \\[ ] \\]} [$second getName]]/$pin"]
}
# The synchronizers: the ports' own, unless the bad case names others
set syncs [expr {[info exists ::env(RESET_SYNCS)] ? $::env(RESET_SYNCS) : {u_shot_port_reset_sync u_dens_port_reset_sync}}]
set second_stage_outputs [lmap sync $syncs {second_stage_pin $sync QN}]

# The bound that a constraint would give, once as sign-off times it and once with the arcs followed: one core period
# of the layout's grade, as the SDC's crossing bound, less each port's output budget
set ports [get_ports {shot_ready dens_valid}]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $ports
set file [open $report w]
puts $file "core bound: $core_bound ps"
puts $file "preset and clear arcs followed: $::sta_preset_clear_arcs_enabled"
close $file
report_checks -from [get_ports rst_core_n] -to $ports -digits 1 >> $report
report_edges -from [second_stage_pin [lindex $syncs 1] RESETN] -to [lindex $second_stage_outputs 1] >> $report

set sta_preset_clear_arcs_enabled 1
set file [open $report a]
puts $file "preset and clear arcs followed: $::sta_preset_clear_arcs_enabled"
close $file
foreach output $second_stage_outputs port {shot_ready dens_valid} {
    report_checks -from [get_ports rst_core_n] -through $output \
        -to [get_ports $port] -fields {slew cap} -digits 1 >> $report
}
