# Clock trees of clk_core and clk_apb, then timing repair on propagated clocks

set corners {slow fast}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/repair.tcl
load_stage stitch
read_sdc constraints/sdb_flow.sdc
set reports $flow_dir/cts
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Register files stay on the tree
# Taken off and hung on the nearest register leaf afterwards, they were clocked 325 ps after the registers.
# Left on, the tree builder balances them with the registers (418 to 431 ps against 359 to 431 ps).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew 30

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc constraints/sdb_flow.sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew_before_repair.rpt

repair_stage
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $reports

save_stage cts
write_def $reports/sdb.def
