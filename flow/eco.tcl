# Post-route repair on the extracted wires of the detailed route, at both corners

set corners {slow fast}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/repair.tcl
load_stage drt
set ::clock_tree_built 1
read_sdc constraints/sdb_flow.sdc
set reports $flow_dir/eco
file mkdir $reports
set block [ord::get_db_block]

# Extracted wires of each corner
# A read without -corner leaves the fast corner on the slow corner's view of the wires, and its hold off.
foreach corner $corners {
    read_spef -corner $corner $flow_dir/drt/sdb.spef
}

# Setup, hold, slew and load of each corner, one line each
proc report_corners {file} {
    set out [open $file w]
    foreach corner $::corners {
        set scene [sta::find_corner $corner]
        puts $out "$corner setup [sta::format_time [sta::worst_slack_scene $scene max] 1]"
        puts $out "$corner tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]"
        puts $out "$corner hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
    }
    puts $out "max slew violations [sta::max_slew_violation_count]"
    puts $out "max capacitance violations [sta::max_capacitance_violation_count]"
    puts $out "max fanout violations [sta::max_fanout_violation_count]"
    close $out
}

# Master, place and nets of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend state [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set states [$inst getName] $state
    }
    return $states
}

report_corners $reports/before.rpt
set before [cell_states]

# Repair
# Cells stay where they are, since every move would cost a route, and the tree stays as built.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -start_incremental -allow_congestion
repair_design
repair_stage -skip_cell_moves -skip_placing_again
set after [cell_states]

# Changes by kind
set inserted {}
set removed {}
set resized {}
set rewired {}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend inserted $name
    } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
        lappend resized $name
    } elseif {$state ne [dict get $before $name]} {
        lappend rewired $name
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}

proc print_changes {} {
    set file [open $::reports/changes.rpt]
    foreach line [split [string trim [read $file]] "\n"] {
        puts "eco: $line"
    }
    close $file
}

set changes [open $reports/changes.rpt w]
puts $changes "cells inserted [llength $inserted]"
puts $changes "cells removed [llength $removed]"
puts $changes "cells resized [llength $resized]"
puts $changes "cells rewired [llength $rewired]"

if {[llength $inserted] + [llength $removed] + [llength $resized] + [llength $rewired] == 0} {
    puts $changes "nets rerouted 0"
    puts $changes "no change: the database is the detailed route's"
    close $changes
    global_route -end_incremental
    file copy -force $flow_dir/drt/sdb.odb $flow_dir/eco/sdb.odb
    file copy -force $flow_dir/drt/drc.rpt $reports/drc.rpt
    file copy -force $flow_dir/drt/sdb.def $reports/sdb.def
    file copy -force $flow_dir/drt/sdb.spef $reports/sdb.spef
    report_corners $reports/after.rpt
    report_stage $reports
    print_changes
    exit
}

# Legalize the new and resized cells alone
set moving [dict create]
foreach name [concat $inserted $resized] {
    dict set moving $name 1
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved
# A changed cell's nets of before and after both count, so that a removed buffer's merged net is routed too.
set touched [dict create]
foreach name [concat $inserted $resized $rewired] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [concat $removed $resized $rewired] {
    foreach net [lrange [dict get $before $name] 4 end] {
        if {$net ne "-"} {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts $changes "nets rerouted $rerouted"
close $changes
print_changes

# Route the changes
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1

# Timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/sdb.spef
foreach corner $corners {
    read_spef -corner $corner $reports/sdb.spef
}
report_corners $reports/after.rpt
report_stage $reports

save_stage eco
write_def $reports/sdb.def
