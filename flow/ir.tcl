# Early static drop of each rail on the placed design, fed at the bumps

source [file dirname [info script]]/platform.tcl
load_stage place
read_sdc constraints/sdb_func.sdc
source $flow_dir/floorplan/plan.tcl
set reports $flow_dir/ir
file mkdir $reports

# Register files at the specification's fixed power, since their Liberty power is no measure
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.8e-3 }
        fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 }
    }
}
# The clock gates drive their whole registers until the tree is built, so their power is taken as the cell's
# own, and the tree's is left out.
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power 2.0e-5
}

# Activity of a quarter of the clock on every net stands in for the virus, whose vectors need the final netlist.
set_power_activity -global -activity 0.25
estimate_parasitics -placement
report_power > $reports/power.rpt

# Sources: the feed points of the sign-off, on the M9 straps of each rail under its bumps
set supply 0.63
set strap_width [lindex $top_straps 0]
foreach net {VDD VSS} volts [list $supply 0.0] {
    set sources $reports/$net.vsrc
    set handle [open $sources w]
    foreach point $feed_points {
        lassign $point point_net x y
        if {$point_net eq $net} {
            puts $handle "$x, $y, $strap_width, $volts"
        }
    }
    close $handle
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/$net.voltage.csv
}
