# Placement: global, port buffers, electrical repair and legalization, then timing at both corners

set corners {slow fast}
source [file dirname [info script]]/platform.tcl
load_stage scan
read_sdc constraints/sdb_flow.sdc
set reports $flow_dir/place
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1 -random_seed 1
estimate_parasitics -placement

# Spare clusters and the ID bits' tie pairs, placed by query ahead of repair and legalization
if {[setting spares 0]} {
    source [file dirname [info script]]/spare.tcl
    estimate_parasitics -placement
}

# Port buffers at the pins, ahead of repair
# The clock ports get the trees' root buffers instead, and the scan pins are buffered when the chains are stitched.
buffer_ports
repair_design
if {[setting reset_path 0]} {
    source [file dirname [info script]]/reset_path.tcl
}
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area > $reports/area.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_wns -digits 1 > $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage place
write_def $reports/sdb.def

# Congestion: a global route of the placed design, for its overflow only
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt
