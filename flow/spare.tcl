# Spare cells in clusters on a grid over the core, and the ID bits' tie pairs beside their read gates

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Row boxes in um, where cells can stand
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Middle of the nearest row stretch that holds a cluster of this half width, and the distance to it
proc nearest_row_point {x y half} {
    set best {}
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < 2 * $half} continue
        set row_x [expr {min(max($x, $x0 + $half), $x1 - $half)}]
        set row_y [expr {($y0 + $y1) / 2.0}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $row_y]
        }
    }
    return $best
}

proc put {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spare: no cell $name in the libraries"
    }
    return $master
}

# Cluster contents: the gates of the mix at the gates' threshold, and the scan flops. The clusters nearest to the
# core and APB registers take the counts of the register mix in place of the mix's own.
set gate_vt [setting spare_gate_vt SL]
set flop_master [master_of [setting spare_flop SDFHx1_ASAP7_75t_R]]
set tie_master [master_of [setting spare_tie TIELOx1_ASAP7_75t_R]]
set ties [setting spare_ties 2]
proc cluster_cells {counts} {
    set cells {}
    foreach {type cell count} [setting spare_mix {}] {
        if {[dict exists $counts $type]} {
            set count [dict get $counts $type]
        }
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list $type $k [master_of ${cell}_ASAP7_75t_$::gate_vt]]
        }
    }
    for {set k 0} {$k < [setting spare_flops 0]} {incr k} {
        lappend cells [list flop $k $::flop_master]
    }
    if {![llength $cells]} {
        error "spare: the spare_mix setting names no cells"
    }
    return $cells
}
set plain_cells [cluster_cells {}]
set register_cells [cluster_cells [setting spare_register_mix {}]]
set row_height [expr {[$tie_master getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set block_width [setting spare_cluster_width 4.0]
set half_width [expr {$block_width / 2.0}]

# Cluster points at the middle of each pitch, row by row from the south-west corner. A point on a register file or
# its halo has no rows: the cluster goes to the nearest row stretch.
set pitch [setting spare_pitch 24.0]
set points {}
for {set grid_y [expr {$pitch / 2}]} {$grid_y < $die_height} {set grid_y [expr {$grid_y + $pitch}]} {
    for {set grid_x [expr {$pitch / 2}]} {$grid_x < $die_width} {set grid_x [expr {$grid_x + $pitch}]} {
        lassign [nearest_row_point $grid_x $grid_y $half_width] distance x y
        if {$distance eq ""} {
            error "spare: no row holds a cluster near $grid_x $grid_y"
        }
        lappend points [list $grid_x $grid_y $x $y [expr {abs($x - $grid_x) > $site_width ? $distance : 0.0}]]
    }
}

# Clusters nearest to a register of the core or APB registers
set register_clusters [dict create]
set patterns [setting spare_register_cells {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    set matched 0
    foreach pattern $patterns {
        set matched [expr {$matched || [string match $pattern [$inst getName]]}]
    }
    if {!$matched} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set best {}
    set index 0
    foreach point $points {
        set distance [expr {abs([lindex $point 2] - $x) + abs([lindex $point 3] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index]
        }
        incr index
    }
    dict set register_clusters [lindex $best 1] 1
}

set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set report [open $reports/spares.rpt w]
puts $report [format "%-9s %7s %7s  %7s %7s %7s  %5s  %s" cluster grid_x grid_y x y moved cells mix]
set cluster 0
set moved_count 0
set spare_count 0
foreach point $points {
    lassign $point grid_x grid_y x y moved
    if {$moved > 0} {
        incr moved_count
    }
    set cells [expr {[dict exists $register_clusters $cluster] ? $register_cells : $plain_cells}]

    # Tie cells, each holding the inputs of the cells that it takes, the fewest pins first
    set prefix [format "spare_c%02d" $cluster]
    set tie_nets {}
    set tie_pins {}
    set placed {}
    for {set k 0} {$k < $ties} {incr k} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$k]
        set net [odb::dbNet_create $block ${prefix}_tie_net_$k]
        [$tie findITerm L] connect $net
        lappend tie_nets $net
        lappend tie_pins 0
        lappend placed $tie
    }
    foreach item $cells {
        lassign $item type k master
        set inst [odb::dbInst_create $block $master ${prefix}_${type}_$k]
        set least [lsearch -exact $tie_pins [tcl::mathfunc::min {*}$tie_pins]]
        set net [lindex $tie_nets $least]
        set pins 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $enable_net }
                default {
                    $iterm connect $net
                    incr pins
                }
            }
        }
        lset tie_pins $least [expr {[lindex $tie_pins $least] + $pins}]
        lappend placed $inst
    }

    # Rows of at most the block width, centred on the point; legalization takes them from here
    set total 0.0
    foreach inst $placed {
        set total [expr {$total + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set line_count [expr {int(ceil($total / $block_width))}]
    set left [expr {$x - $half_width}]
    set cursor 0.0
    set line 0
    foreach inst $placed {
        set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$cursor + $cell_width > $block_width} {
            set cursor 0.0
            incr line
        }
        set cell_x [expr {$left + round($cursor / $site_width) * $site_width}]
        set cell_y [expr {$y - $row_height / 2.0 + ($line - $line_count / 2) * $row_height}]
        put $inst $cell_x $cell_y
        set cursor [expr {$cursor + $cell_width}]
    }

    # Gates and tie nets are held from every repair. The flops stay free, since the tree builder must take them.
    foreach inst $placed {
        if {[$inst getMaster] ne $flop_master} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts $report [format "%-9s %7.1f %7.1f  %7.1f %7.1f %7.1f  %5d  %s" $prefix $grid_x $grid_y $x $y $moved \
        [llength $placed] [expr {$cells eq $register_cells ? "register" : "plain"}]]
    incr spare_count [expr {[llength $placed] - $ties}]
    incr cluster
}
close $report
puts [format "spare: %d clusters on a %.0f um grid, %d of them by the core and APB registers, %d spares, %d moved off\
    register files" $cluster $pitch [dict size $register_clusters] $spare_count $moved_count]

# ID bits: each tie pair beside the gate that reads its bit
set pairs [dict create]
set read_flops [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match TIE* [[$inst getMaster] getName]] && [regexp {g_id\\?\[(\d+)\\?\]} $name -> bit]} {
        dict lappend pairs $bit $inst
    } elseif {[regexp {^u_apb_regs\.prdata_q\\?\[(\d+)\\?\]} $name -> bit]} {
        dict set read_flops $bit $inst
    }
}
set bits [setting id_bits 0]
if {[dict size $pairs] != $bits} {
    error "spare: [dict size $pairs] ID bits have tie cells, $bits expected"
}
set report [open $reports/id_pairs.rpt w]
puts $report [format "%-4s %-14s %7s %7s  %s" bit read_gate x y "tie cells"]
dict for {bit pair} $pairs {
    set masters [lsort [lmap inst $pair {string range [[$inst getMaster] getName] 0 4}]]
    if {$masters ne {TIEHI TIELO}} {
        error "spare: ID bit $bit has tie cells $masters, one TIEHI and one TIELO expected"
    }

    # The gate that the bit's tie net feeds, else the one that drives the read flop's D. The other cell's net has
    # no load.
    set used {}
    set nets {}
    foreach inst $pair {
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} continue
        lappend nets $net
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] > 0} {
            lappend used $net
            set gate_loads $loads
        }
    }
    if {[llength $used] != 1} {
        error "spare: ID bit $bit reads [llength $used] of its tie cells, one expected"
    }
    set loads $gate_loads
    set gate ""
    if {[llength $loads] == 1} {
        set gate [lindex $loads 0]
    } elseif {[dict exists $read_flops $bit]} {
        foreach iterm [[[[dict get $read_flops $bit] findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq ""} {
        error "spare: no read gate found for ID bit $bit"
    }

    # One tie cell on each side of the gate
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {$gate_x / double($dbu)}]
    set gate_y [expr {$gate_y / double($dbu)}]
    set high [lindex $pair [lsearch -glob [lmap inst $pair {[$inst getMaster] getName}] TIEHI*]]
    set low [lindex $pair [lsearch -glob [lmap inst $pair {[$inst getMaster] getName}] TIELO*]]
    put $high [expr {$gate_x - [[$high getMaster] getWidth] / double($dbu)}] $gate_y
    put $low [expr {$gate_x + [[$gate getMaster] getWidth] / double($dbu)}] $gate_y
    foreach inst $pair {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts $report [format "%-4d %-14s %7.2f %7.2f  %s %s" $bit [$gate getName] $gate_x $gate_y [$high getName] \
        [$low getName]]
}
close $report
puts "spare: [dict size $pairs] ID tie pairs beside their read gates"
