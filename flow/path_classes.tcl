# Worst setup slack of each path class at the slow corner, by the endpoints' unit, on a saved stage
# STAGE names the stage; placed stages are timed on placement estimates, routed ones on their SPEF.

set corners {slow}
source [file dirname [info script]]/platform.tcl
set stage $::env(STAGE)
load_stage $stage
if {$stage in {place stitch}} {
    read_sdc constraints/sdb_flow.sdc
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc constraints/sdb_flow.sdc
    if {$stage eq "finish"} {
        read_spef $flow_dir/route/sdb_final.spef
    } elseif {$stage in {drt eco}} {
        read_spef $flow_dir/$stage/sdb.spef
    } else {
        estimate_parasitics -placement
    }
}

# Classes in the order of the data flow; a register belongs to the first whose pattern matches its name
set classes {
    "shot input"              {u_shot_in*}
    "pipe decode"             {g_pipe*u_decode*}
    "pipe area"               {g_pipe*u_area*}
    "pipe pack and issue"     {g_pipe*u_pack* g_pipe*u_issue*}
    "bank queues"             {g_bank*g_queue*}
    "bank read, add, write"   {g_bank*u_bank* g_bank*g_ram*}
    "drain"                   {u_drain*}
    "control and registers"   {u_tile_ctrl* u_mbist* u_core_regs* u_apb_regs* g_fifo_ram* *_reset_sync*}
}
set out [open $flow_dir/$stage/path_classes.rpt w]
puts $out [format "%-24s %10s  %s" class "slack ps" "worst path"]
foreach {name patterns} $classes {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
                lappend pins $pin
            }
        }
    }
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts $out [format "%-24s %10s  %s" $name - "no timed path"]
        continue
    }
    set end [lindex $ends 0]
    puts $out [format "%-24s %10.1f  %s -> %s" $name [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
set ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1 -sort_by_slack]
set end [lindex $ends 0]
puts $out [format "%-24s %10.1f  %s -> %s" "output ports" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
close $out
