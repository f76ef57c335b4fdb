# Procedures shared by the ECO's change and repair stages

# Worst setup, total negative setup and worst hold slack of each corner, and the counts of electrical misses
proc report_corners {file} {
    set lines {}
    foreach corner $::corners {
        set scene [sta::find_corner $corner]
        foreach {what value} [list setup [sta::worst_slack_scene $scene max] \
                tns [sta::total_negative_slack_scene_cmd $scene max] hold [sta::worst_slack_scene $scene min]] {
            lappend lines "$corner $what [sta::format_time $value 1]"
        }
    }
    foreach kind {slew capacitance fanout} {
        lappend lines "max $kind violations [sta::max_${kind}_violation_count]"
    }
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
}

# Master, place and pin nets of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}
        }]
        dict set states [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Cells inserted, removed, resized and rewired between two states
proc compare_states {before after} {
    set result {{} {} {} {}}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lset result 0 end+1 $name
        } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
            lset result 2 end+1 $name
        } elseif {$state ne [dict get $before $name]} {
            lset result 3 end+1 $name
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            lset result 1 end+1 $name
        }
    }
    return $result
}

# Legalization of the given cells, every other placed cell locked where it stands
proc legalize_alone {names} {
    set others [lmap inst [[ord::get_db_block] getInsts] {
        expr {[$inst getName] in $names || [$inst getPlacementStatus] ne "PLACED" ? [continue] : $inst}
    }]
    foreach status {LOCKED PLACED} {
        foreach inst $others {
            $inst setPlacementStatus $status
        }
        if {$status eq "LOCKED"} {
            detailed_placement
        }
    }
    check_placement
}

# Wires of every net that a changed cell holds now or held before, taken off for the incremental route
proc destroy_touched_wires {before changed_now changed_before} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach name $changed_now {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    foreach name $changed_before {
        foreach net [lrange [dict get $before $name] 4 end] {
            if {$net ne "-"} {
                dict set touched $net 1
            }
        }
    }
    set rerouted {}
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
    return $rerouted
}

# Changes of a stage, one line a cell or net after the counts
proc write_changes {file counts lines} {
    set out [open $file w]
    foreach {what count} $counts {
        puts $out "$what $count"
    }
    puts $out [join $lines \n]
    close $out
}

# Route of the touched nets, then the wires of both corners extracted, reported and saved as the stage
proc route_and_save {stage} {
    set reports $::flow_dir/$stage
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $reports/sdb.spef
    foreach scene $::corners {
        read_spef -corner $scene $reports/sdb.spef
    }
    report_stage $reports
    report_corners $reports/after.rpt
    write_def $reports/sdb.def
    save_stage $stage
}

# Repair may size and buffer the ECO's own cells alone: every other cell is held as it stands.
proc hold_start_cells {own} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $own [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}

proc release_cells {held} {
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# Cells that a repair inserted take the ECO's prefix: eco1_NAME_1 and on
proc rename_inserted {names_before name} {
    set count 0
    set renamed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            $inst rename ${::prefix}${name}_[incr count]
            lappend renamed [$inst getName]
        }
    }
    return $renamed
}

proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}
