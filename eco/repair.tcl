# Post-route repair of the ECO on its extracted wires, as the flow's repair stage does it, with a hold margin of
# its own: the flow's 20 ps would buffer a thousand start paths that sign-off already passes.

set corners {slow fast}
source flow/platform.tcl
source flow/reports.tcl
source eco/common.tcl
set hold_margin $::env(ECO_HOLD_MARGIN)
set prefix eco1_
set reports $flow_dir/eco
file mkdir $reports

load_stage drt
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/sdb_flow.sdc

foreach corner $corners {
    read_spef -corner $corner $flow_dir/drt/sdb.spef
}
set before [cell_states]
report_corners $reports/before.rpt

# Repair, with the start cells and the tree where they stand and as they are
set own [dict create]
set record [open $flow_dir/drt/changes.rpt]
foreach line [split [read $record] \n] {
    if {[lindex $line 0] eq "added"} {
        dict set own [lindex $line 1] 1
    }
}
close $record
set held [hold_start_cells $own]
set names_before [cell_names]
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
set after [cell_states]
lassign [compare_states $before $after] inserted removed resized rewired

set inserted [rename_inserted $names_before repair]
release_cells $held
legalize_alone [concat $inserted $resized]
set rerouted [destroy_touched_wires $before [concat $inserted $resized $rewired] [concat $removed $resized $rewired]]

set lines {}
foreach name [lsort $inserted] {
    lappend lines "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $resized] {
    lappend lines "resized $name [lindex [dict get $before $name] 0] [[[$block findInst $name] getMaster] getName]"
}
write_changes $reports/changes.rpt [list "cells added" [llength $inserted] "cells removed" [llength $removed] \
    "cells resized" [llength $resized] "cells rewired" [llength $rewired] "nets rerouted" [llength $rerouted]] \
    [concat $lines [lmap name $rerouted {string cat "rerouted " $name}]]
puts "repair: [llength $inserted] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $rewired] rewired, [llength $rerouted] nets rerouted"
route_and_save eco
