# Insertion delay and skew over every register and register file of each clock, from a saved stage

set corners {slow fast}
source [file dirname [info script]]/platform.tcl
set stage $::env(STAGE)
load_stage $stage
set ::clock_tree_built 1
read_sdc constraints/sdb_flow.sdc
set_wire_rc -clock -layer M5
if {$stage eq "finish"} {
    read_spef $flow_dir/route/sdb_final.spef
} elseif {$stage in {drt eco}} {
    read_spef $flow_dir/$stage/sdb.spef
} elseif {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
source $flow_dir/floorplan/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $flow_dir/$stage/clock.rpt w]

# Sinks by clock: register clock pins, and each register file's rclk and wclk
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "name =~ *clk"]
set leaf_arrivals [dict create]
foreach clock {clk_core clk_apb} {
    set sinks [dict create]
    foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
        dict set sinks [get_full_name $pin] $pin
    }
    if {$clock eq "clk_core"} {
        foreach pin $macro_pins {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    set sinks [dict values $sinks]
    set late {}
    set early {}
    set macros {}
    foreach pin $sinks {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        dict lappend leaf_arrivals [list $clock [get_full_name [get_nets -of_objects $pin]]] $max
        lappend late [list $max [get_full_name $pin]]
        lappend early [list $min [get_full_name $pin]]
        if {[lsearch -exact $macro_pins $pin] >= 0} {
            lappend macros [list [get_full_name $pin] $min $max]
        }
    }
    set late [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]
    set total 0.0
    foreach item $late {
        set total [expr {$total + [lindex $item 0]}]
    }
    puts $report "Clock $clock: [llength $sinks] sinks ([llength $macros] register file pins), rising edge, ps"
    puts $report [format "  late insertion   min %6.1f  mean %6.1f  max %6.1f   skew %5.1f" [lindex $late 0 0] \
        [expr {$total / [llength $late]}] [lindex $late end 0] [expr {[lindex $late end 0] - [lindex $late 0 0]}]]
    puts $report [format "  early insertion  min %6.1f  max %6.1f   skew %5.1f" [lindex $early 0 0] [lindex $early end 0] \
        [expr {[lindex $early end 0] - [lindex $early 0 0]}]]
    puts $report [format "  late max against early min (derates included) %5.1f" \
        [expr {[lindex $late end 0] - [lindex $early 0 0]}]]
    puts $report "  earliest: [lindex $late 0 1]"
    puts $report "  latest:   [lindex $late end 1]"
    foreach item [lsort -index 0 $macros] {
        puts $report [format "  %-44s early %6.1f  late %6.1f" {*}$item]
    }
    puts $report ""
}

# Late insertion of the sinks of each leaf net, with the cell that drives it, so that new sinks can be put on leaves
# below the mean
set leaves [open $flow_dir/$stage/clock_leaves.rpt w]
puts $leaves [format "%-8s %-48s %-40s %7s %7s %5s %6s %6s %6s" clock net driver x_um y_um sinks min mean max]
dict for {key arrivals} $leaf_arrivals {
    lassign $key clock net
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    set location [[$block findInst $cell] getLocation]
    set arrivals [lsort -real $arrivals]
    puts $leaves [format "%-8s %-48s %-40s %7.2f %7.2f %5d %6.1f %6.1f %6.1f" $clock $net $cell \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [llength $arrivals] \
        [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}
close $leaves

# Tree buffers in the strip where the pipes meet the banks
lassign $strip strip_west strip_east
set buffers 0
set inside 0
foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]]} continue
    incr buffers
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {$x >= $strip_west && $x < $strip_east} {
        incr inside
    }
}
puts $report "Tree cells: $buffers, of which $inside in the strip x $strip_west to $strip_east um"
puts $report ""
close $report

report_clock_skew -digits 1 >> $flow_dir/$stage/clock.rpt
