# Detailed route on the guides of the global route, and timing on extracted wires

set corners {slow fast}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/reports.tcl
load_stage grt
set ::clock_tree_built 1
read_sdc constraints/sdb_flow.sdc
set reports $flow_dir/drt
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1

# The timer takes extracted wires only through a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/sdb.spef
read_spef $reports/sdb.spef
report_stage $reports

save_stage drt
write_def $reports/sdb.def
