# Core reset to shot_ready and dens_valid through the port synchronizers' preset arcs, on a routed database

set corner slow
source [file dirname [info script]]/layout_corner.tcl
set ::clock_tree_built 1
set sdb_mode func
source constraints/sdb_common.sdc
read_spef $::env(RESET_SPEF)
set report $::env(RESET_REPORT)

# The bound that a constraint would give, once as sign-off times it and once with the arcs followed: one core period
# of the layout's grade, as the SDC's crossing bound, less each port's output budget
set ports [get_ports {shot_ready dens_valid}]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $ports
set file [open $report w]
puts $file "core bound: $core_bound ps"
puts $file "preset and clear arcs followed: $::sta_preset_clear_arcs_enabled"
close $file
report_checks -from [get_ports rst_core_n] -to $ports -digits 1 >> $report
report_edges -from [get_pins {u_dens_port_reset_sync.stage[1]$_DFF_PN0_/RESETN}] \
    -to [get_pins {u_dens_port_reset_sync.stage[1]$_DFF_PN0_/QN}] >> $report

set sta_preset_clear_arcs_enabled 1
set file [open $report a]
puts $file "preset and clear arcs followed: $::sta_preset_clear_arcs_enabled"
close $file
foreach sync {u_shot_port_reset_sync u_dens_port_reset_sync} port {shot_ready dens_valid} {
    report_checks -from [get_ports rst_core_n] -through [get_pins "$sync.stage\[1\]\$_DFF_PN0_/QN"] \
        -to [get_ports $port] -fields {slew cap} -digits 1 >> $report
}
