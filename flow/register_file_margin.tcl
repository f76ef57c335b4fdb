# Setup at SS with the register files' arcs derated in steps, on a routed database, one mode a session

set corner slow
source [file dirname [info script]]/layout_corner.tcl
set ::clock_tree_built 1
set mode $::env(MARGIN_MODE)
source constraints/sdb_$mode.sdc
read_spef $::env(MARGIN_SPEF)

# The parasitics must be this layout's. Only a driver whose net has no load, an unread input among them, may go
# without them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found ([0-9]+) partially} $name -> count] && $count > 0} {
        error "$count drivers partly without parasitics in $::env(MARGIN_SPEF)"
    }
    if {$name eq "" || [string match Found* $name]} continue
    set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {[llength $driver] != 1} {
        error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        error "$name drives a loaded net without parasitics in $::env(MARGIN_SPEF)"
    }
}
set report [open $::env(MARGIN_REPORT) w]

set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set instances [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
if {[llength $register_files] != 2 || [llength $instances] == 0} {
    error "register file views or instances not found"
}

# Worst setup path, as {slack startpoint endpoint} in ps
proc worst_path {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "no timed path for $args"
    }
    set end [lindex $ends 0]
    list [expr {[get_property $end slack]}] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

# The SDC gives the register files a late cell derate of 1.10 and no check derate. A step multiplies what the
# SDC sets, so step 1.00 is the constraints as signed off. Setting the SDC's value again must change nothing.
set sdc_delay_derate 1.10
set sdc_slack [lindex [worst_path -from $instances] 0]
set_timing_derate -late -cell_delay $sdc_delay_derate $register_files
if {abs([lindex [worst_path -from $instances] 0] - $sdc_slack) > 1e-3} {
    error "the SDC's late derate on the register files is not $sdc_delay_derate"
}

puts $report [format "mode %s, clk_core %.1f ps, corner SS" $mode [get_property [get_clocks clk_core] period]]
puts $report "database $::env(LAYOUT_ODB)"
puts $report "parasitics $::env(MARGIN_SPEF)"

# Steps of 0.05 from 1.00, at least to 1.60 and on to the first step that fails setup, at most to 3.00
# The rf column is the worst path from or into a register file.
foreach {arcs option base through} [list clock-to-output -cell_delay $sdc_delay_derate -from setup -cell_check 1.0 -to] {
    puts $report ""
    puts $report "register file $arcs derated: late $option, $base times the step"
    puts $report [format "%-5s %-7s %9s %9s  %s" step derate "worst ps" "rf ps" "worst path"]
    set passed {}
    set failed {}
    for {set hundredths 100} {$hundredths <= 300} {incr hundredths 5} {
        set step [format %.2f [expr {$hundredths / 100.0}]]
        set derate [format %.3f [expr {$base * $step}]]
        set_timing_derate -late $option $derate $register_files
        set worst [worst_path]
        set own [worst_path $through $instances]
        lassign $worst slack start end
        puts $report [format "%-5s %-7s %9.1f %9.1f  %s -> %s" $step $derate $slack [lindex $own 0] $start $end]
        if {$failed eq "" && $slack >= 0} {
            set passed [list $step {*}$worst]
        } elseif {$failed eq ""} {
            set failed [list $step {*}$worst]
        }
        if {$failed ne "" && $hundredths >= 160} break
    }
    set last $step
    set_timing_derate -late $option $base $register_files

    foreach {label result} [list "largest step that meets setup" $passed "next step" $failed] {
        if {$result eq "" && $label eq "next step"} {
            puts $report "$label: none, setup met to $last"
        } elseif {$result eq ""} {
            puts $report "$label: none"
        } else {
            lassign $result step slack start end
            puts $report [format "%s: %s, worst %.1f ps, %s -> %s" $label $step $slack $start $end]
        }
    }
}
close $report
