# Scan chains by location, the scan enable tree, then legalization

set corners {slow fast}
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/reports.tcl
load_stage place
read_sdc constraints/sdb_flow.sdc
set reports $flow_dir/stitch
file mkdir $reports

set block [ord::get_db_block]
set db [ord::get_db]
set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock source of a register: back through buffers, inverters and clock gates to a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A synchronizer's first stage is the meta register of an sdb_sync.
proc first_stage {inst} {
    regexp {\.meta(\$|\\?\[|$)} [$inst getName]
}

# Rows of one band each, alternating in x, walked north or south
proc serpentine {insts north} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {$y / $::row}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set direction [expr {$north ? "-increasing" : "-decreasing"}]
    lmap item [lsort -integer -index 0 $direction [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# A chain runs north through the west half of its stripe and back south through the east half, so both of
# its ends lie at the south edge, where the scan pins are.
proc chain_order {insts} {
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [center $inst] 0] $inst}]] {
        lindex $item 1
    }]
    set half [expr {[llength $by_x] / 2}]
    set chain [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]]

    # No chain ends on a synchronizer's first stage: the last such flop trades places with the one before.
    for {set tries 0} {[first_stage [lindex $chain end]] && $tries < 8} {incr tries} {
        set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    if {[first_stage [lindex $chain end]]} {
        error "stitch: a chain still ends on [[lindex $chain end] getName]"
    }
    return $chain
}

# Scan flops by clock
set flops [dict create clk_core {} clk_apb {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "stitch: [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
}
set core_flops [dict get $flops clk_core]
puts "stitch: [llength $core_flops] flops on clk_core, [llength [dict get $flops clk_apb]] on clk_apb"

# Chains 0 to 14: stripes of equal count from west to east; chain 15: the clk_apb flops
set core_chains 15
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [center $inst] 0] $inst}]] {
    lindex $item 1
}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [chain_order [lrange $by_x $first $last]]
}
lappend chains [chain_order [dict get $flops clk_apb]]

# Free the tie nets that held SI until now
foreach net [$block getNets] {
    if {[string match scan_tie_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# The spare flops' SI pins leave their cluster's held tie net here, which is held again once they are stitched.
set spare_tie_nets {}
if {[setting spares 0]} {
    foreach net [$block getNets] {
        if {[string match spare_*_tie_net_* [$net getName]] && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend spare_tie_nets $net
        }
    }
}

# Stitch: scan_in, SI to QN along the chain, scan_out
set report [open $reports/chains.rpt w]
puts $report [format "%-5s %-7s %6s %10s  %s" chain clock length inversions "first .. last"]
set index 0
foreach chain $chains {
    set clock [expr {$index < $core_chains ? "clk_core" : "clk_apb"}]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set link 0
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_${index}_$link]
            $qn connect $previous
        }
        incr link
    }

    # scan_out leaves its tie cell for the last QN
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    $out disconnect
    if {[llength [$previous getBTerms]] > 0} {
        error "stitch: chain $index ends on a net that already drives a port"
    }
    $out connect $previous
    set tie [driver_of $tied]
    if {$tie ne "" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tied
    }

    # Each link goes through one QN, so a chain inverts once a flop.
    puts $report [format "%-5d %-7s %6d %10d  %s .. %s" $index $clock [llength $chain] [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
foreach net $spare_tie_nets {
    $net setDoNotTouch 1
}

# Port buffers on the scan pins, which had no load or driver of their own when placement buffered the others
for {set index 0} {$index < [llength $chains]} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name scan_in_buffer_$index \
        -net_name scan_in_net_$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports "scan_out\[$index\]"] \
        -buffer_name scan_out_buffer_$index -net_name scan_out_net_$index
}

# The tie cells are left without loads.
foreach inst [$block getInsts] {
    if {[string match scan_tie_cell_* [$inst getName]]} {
        set net [[$inst findITerm L] getNet]
        if {[llength [$net getITerms]] > 1} {
            error "stitch: [$net getName] still holds [expr {[llength [$net getITerms]] - 1}] SI pins"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Scan enable: take down the tree that placement grew, keeping its loads
set enable [[$block findBTerm scan_en] getNet]
set loads {}
set pending [list $enable]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUFx* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                lappend pending $output
            }
        } else {
            lappend loads $iterm
        }
    }
    if {$net ne $enable} {
        odb::dbNet_destroy $net
    }
}

# Groups of nearby pins by halving the longer side, until each group is small enough
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]
}

# Scan enable tree: 32 SE pins under each BUFx4, then 12 buffers under each BUFx8 and upwards to one root
set items {}
foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    lappend items [list $x $y $iterm]
    $iterm disconnect
}
set level 0
set fanout 32
set master [$db findMaster BUFx4_ASAP7_75t_R]
while {1} {
    set groups [split_groups $items $fanout]
    set items {}
    set count 0
    foreach group $groups {
        set name scan_enable_${level}_$count
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        [$buffer findITerm Y] connect $net
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach item $group {
            [lindex $item 2] connect $net
        }
        lappend items [list $x $y [$buffer findITerm A]]
        incr count
    }
    puts "stitch: scan enable level $level, $count buffers"
    incr level
    if {$count == 1} break
    set fanout 12
    set master [$db findMaster BUFx8_ASAP7_75t_R]
}
[lindex $items 0 2] connect $enable
global_connect

# Chain ends and the new loads on each QN
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage $reports

save_stage stitch
write_def $reports/sdb.def
write_verilog $reports/sdb.v
