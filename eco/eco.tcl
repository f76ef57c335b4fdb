# Functional ECO on the routed start database: the new cones from eco/changes.py, scan and clock of the new
# flops, placement with every start cell locked, and a route of the touched nets

set corners {slow fast}
source flow/platform.tcl
source flow/reports.tcl
source eco/common.tcl
set start_dir $::env(ECO_START_DIR)
set prefix eco1_
set reports $flow_dir/drt
file mkdir $reports

read_db $start_dir/finish/sdb.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_sdc constraints/sdb_flow.sdc

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
    format %.3f [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    set outputs [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    return [lindex $outputs 0]
}

proc is_register {inst} {
    regexp {^(SDFH|DFFHQN|DFFASRHQN)x} [[$inst getMaster] getName]
}

# Fillers out, and the state of the start database
set fillers_before 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers_before
    }
}
remove_fillers
set before [cell_states]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -start_incremental -allow_congestion

# Edit commands of eco/changes.py
set nets [dict create]
set new_cells {}
set new_flops {}
set flop_clocks [dict create]
set lost_loads {}

proc eco_leaf {label kind args} {
    switch $kind {
        register {
            lassign $args name pin
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: register $name is not in the start database"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        gate - macro {
            lassign $args name pin
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: $kind $name is not in the start database"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$::block findBTerm [lindex $args 0]] getNet]
            # An input port feeds its loads through a port buffer, and new loads go after it too.
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUFx* [[$buffer getMaster] getName]]} {
                    set net [[$buffer findITerm Y] getNet]
                }
            }
        }
        default {
            error "eco: leaf kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "eco: leaf $label ($kind $args) has no net"
    }
    dict set ::nets $label $net
}

proc eco_net {name} {
    dict set ::nets $name [odb::dbNet_create $::block $name]
}

proc connect_pins {inst connections} {
    foreach {pin label} $connections {
        if {![dict exists $::nets $label]} {
            eco_net $label
        }
        [$inst findITerm $pin] connect [dict get $::nets $label]
    }
}

proc eco_cell {name master connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    connect_pins $inst $connections
    lappend ::new_cells $inst
}

# A register keeps its name, escaped as the start database stores its registers' names.
proc eco_flop {name master connections clock} {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    connect_pins $inst $connections
    lappend ::new_cells $inst
    lappend ::new_flops $inst
    dict set ::flop_clocks $name $clock
}

proc eco_reconnect {name pin label} {
    set iterm [[$::block findInst $name] findITerm $pin]
    lappend ::lost_loads [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $::nets $label]
}

source $flow_dir/change/edit.tcl
global_connect
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops, [llength $lost_loads] registers reconnected"

proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Sweep: gates whose outputs drive nothing go, and then the gates that fed only them
set swept {}
set pending $lost_loads
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 || [loads_of $net] > 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
            set live 1
        }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend pending [$input getName]
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {[llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}
puts "eco: [llength $swept] dead gates swept"

# A start net and the nets that buffers repeat it on
proc buffered_copies {net} {
    set copies [list $net]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
                    lappend copies $output
                    lappend pending $output
                }
            }
        }
    }
    return $copies
}

proc is_wide {net} {
    set name [$net getName]
    if {![dict exists $::wide $name]} {
        set loads 0
        foreach copy [buffered_copies $net] {
            foreach iterm [$copy getITerms] {
                if {[$iterm isInputSignal] && ![string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
                    incr loads
                }
            }
        }
        set new_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $::new_cells [$iterm getInst]] >= 0} {
                incr new_loads
            }
        }
        set start_net [expr {![string match $::prefix* $name]}]
        dict set ::wide $name [expr {$loads > $::wide_net || ($start_net && $new_loads > $::wide_new_net)
            || [dict exists $::control_nets $name]}]
    }
    return [dict get $::wide $name]
}

# Start places: a new register at the centroid of the sources of its next-state logic, and a new gate at the
# centroid of the registers and start cells that it feeds. Each cone then sits in one cluster by its register,
# and the long wires run from register outputs, with a whole cycle to cross.
proc place_of {inst} {
    if {[dict exists $::guess [$inst getName]]} {
        return [dict get $::guess [$inst getName]]
    }
    if {![dict exists $::is_new [$inst getName]] && [$inst isPlaced]} {
        return [center $inst]
    }
    return ""
}

proc centroid {places} {
    set count [llength $places]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]
}

proc is_new_gate {inst} {
    expr {[dict exists $::is_new [$inst getName]] && ![is_register $inst]}
}

proc cone_sources {flop} {
    set places {}
    set seen [dict create]
    set pending [list [[$flop findITerm D] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]] || [is_wide $net]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[is_new_gate $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
        } elseif {[place_of $inst] ne ""} {
            lappend places [place_of $inst]
        }
    }
    return $places
}

proc cone_sinks {gate} {
    set sinks {}
    set seen [dict create]
    set pending [list $gate]
    while {[llength $pending] > 0} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $seen [$load getName]]} continue
                dict set seen [$load getName] 1
                if {[is_new_gate $load]} {
                    lappend pending $load
                } elseif {![is_register $load] || [[$iterm getMTerm] getName] eq "D"} {
                    lappend sinks $load
                }
            }
        }
    }
    return $sinks
}

set wide_net 16
set wide_new_net 4
set wide [dict create]
set control_nets [dict create]
for {set grown 1} {$grown} {} {
    set grown 0
    foreach inst $new_cells {
        if {[is_register $inst]} continue
        set control 1
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs [$net getName]
            } elseif {[$iterm isInputSignal] && ![is_wide $net]} {
                set control 0
            }
        }
        foreach output $outputs {
            if {$control && ![dict exists $control_nets $output]} {
                dict set control_nets $output 1
                dict unset wide $output
                set grown 1
            }
        }
    }
}
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set guess [dict create]
for {set round 0} {$round < 30} {incr round} {
    foreach flop $new_flops {
        set places [cone_sources $flop]
        # A register whose next state comes from itself and the wide nets alone goes by what it feeds.
        if {[llength $places] == 0} {
            set places [lmap sink [cone_sinks $flop] {expr {[place_of $sink] eq "" ? [continue] : [place_of $sink]}}]
        }
        if {[llength $places] > 0} {
            dict set guess [$flop getName] [centroid $places]
        }
    }
}
foreach inst $new_cells {
    if {[is_register $inst]} continue
    set places {}
    foreach sink [cone_sinks $inst] {
        if {[place_of $sink] ne ""} {
            lappend places [place_of $sink]
        }
    }
    if {[llength $places] > 0} {
        dict set guess [$inst getName] [centroid $places]
    }
}
foreach inst $new_cells {
    if {![dict exists $guess [$inst getName]]} {
        error "eco: no place for [$inst getName]"
    }
    lassign [dict get $guess [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Wide start nets: each new load taps the buffered copy of the signal with a load nearest to it, rather
# than the root of the signal's buffer tree
set retapped 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match $prefix* [$net getName]]} continue
        set copies [buffered_copies $net]
        if {[llength $copies] == 1} continue
        set place [center $inst]
        set best ""
        foreach copy $copies {
            foreach other [$copy getITerms] {
                set load [$other getInst]
                if {[lsearch -exact $new_cells $load] >= 0 || ![$load isPlaced]} continue
                set gap [distance $place [center $load]]
                if {$best eq "" || $gap < $best_gap} {
                    set best $copy
                    set best_gap $gap
                }
            }
        }
        if {$best ne "" && $best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr retapped
        }
    }
}
puts "eco: $retapped new loads moved to a nearer buffered copy of their start net"

# Legalize the new cells alone, so that the clock leaves and chain places below go by where they stand
legalize_alone [lmap inst $new_cells {$inst getName}]
set displacement 0
set farthest 0
foreach inst $new_cells {
    set gap [distance [dict get $guess [$inst getName]] [center $inst]]
    set displacement [expr {$displacement + $gap}]
    set farthest [expr {max($farthest, $gap)}]
}
puts "eco: legalization moved the new cells [um [expr {$displacement / [llength $new_cells]}]] um on average,\
    [um $farthest] um at most"

# Scan chains of the start database, traced from scan_in through the links, whose repair put buffers and
# inverter pairs in some of them
proc next_links {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[string match BUFx* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[string match INVx* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    foreach link $found {
        if {[lindex $link 2] % 2} {
            error "eco: an odd number of inverters before [lindex $link 1]"
        }
    }
    return $found
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set chain_of [dict create]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set links [next_links $net]
        set flops [lsearch -all -inline -index 0 $links flop]
        set ports [lsearch -all -inline -index 0 $links port]
        if {[llength $flops] + [llength $ports] != 1} {
            error "eco: chain $index forks or breaks after [llength $chain] flops"
        }
        if {[llength $ports] == 1} {
            if {[lindex $ports 0 1] ne "scan_out\[$index\]"} {
                error "eco: chain $index ends on [lindex $ports 0 1]"
            }
            break
        }
        set inst [lindex $flops 0 1]
        if {[lsearch -exact $new_flops $inst] >= 0} {
            error "eco: a new flop is already in chain $index"
        }
        lappend chain $inst
        dict set chain_of [$inst getName] $index
        set net [[$inst findITerm QN] getNet]
    }
    lappend chains $chain
}
puts "eco: [llength $chains] chains of [join [lmap chain $chains {llength $chain}] {, }] flops"

# Clock port of each net of the two trees, forward from the ports through buffers and clock gates
set port_of_net [dict create]
foreach port {clk_core clk_apb} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $port_of_net [$net getName]]} continue
        dict set port_of_net [$net getName] $port
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUFx|ICGx)} $master]} {
                set output [[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

proc clock_port {iterm} {
    set name [[$iterm getNet] getName]
    expr {[dict exists $::port_of_net $name] ? [dict get $::port_of_net $name] : ""}
}

set chain_clock [lmap chain $chains {clock_port [[lindex $chain 0] findITerm CLK]}]

# Leaf buffers of a clock tree: from its root net through buffers only, so that no clock gate lies between,
# the buffers whose nets reach a register or macro clock pin
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUFx* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[is_register $inst] || [[$inst getMaster] isBlock]} {
                incr sinks
            }
        }
        set driver [driver_of $net]
        if {$sinks > 0 && $driver ne "" && [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}


# Each new flop: clock from the nearest leaf of its own tree, scan in ahead of the nearest flop of a chain on
# the same clock, with that flop's scan enable
set leaves_of [dict create]
set leaf_sinks [dict create]
set leaf_start [dict create]
set leaf_new 4
set leaf_limit [dict create]
set chain_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set record [open $reports/flops.rpt w]
puts $record [format "%-48s %9s %9s %5s %-48s %-24s" flop x_um y_um chain "next in chain" "clock leaf"]
foreach flop $new_flops {
    set name [$flop getName]
    set place [center $flop]
    set clock [split [dict get $flop_clocks $name] |]
    switch [lindex $clock 0] {
        port {
            set port [lindex $clock 1]
            set root [[$block findBTerm $port] getNet]
        }
        clock_gate {
            set gate [$block findInst [lindex $clock 1]]
            set port [clock_port [$gate findITerm CLK]]
            set root [[$gate findITerm GCLK] getNet]
        }
        default {
            error "eco: $name has clock [join $clock |]"
        }
    }
    # A leaf takes four new flops at most, and none beyond the largest load of a leaf of the same tree. More
    # load slows the leaf, and fewer a leaf put the flops far from theirs, both against the tree's balance.
    if {![dict exists $leaves_of [$root getName]]} {
        set leaves [leaf_buffers $root]
        dict set leaves_of [$root getName] $leaves
        set largest 0
        foreach leaf $leaves {
            set sinks [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}]
            dict set leaf_sinks [$leaf getName] $sinks
            dict set leaf_start [$leaf getName] $sinks
            set largest [expr {max($largest, $sinks)}]
        }
        dict set leaf_limit [$root getName] $largest
    }
    set best ""
    foreach leaf [dict get $leaves_of [$root getName]] {
        set sinks [dict get $leaf_sinks [$leaf getName]]
        if {$sinks >= [dict get $leaf_limit [$root getName]] || $sinks >= [dict get $leaf_start [$leaf getName]] + $leaf_new} continue
        set gap [distance $place [center $leaf]]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no leaf buffer on the tree of $port for $name"
    }
    [$flop findITerm CLK] connect [[$best findITerm Y] getNet]
    dict incr leaf_sinks [$best getName]

    # Chain: the shortest of this clock's chains that has a flop within reach, so that the chains stay
    # balanced. Within it the nearest flop on the same leaf, or else the nearest flop, takes the new flop
    # ahead of it. On a shared leaf the new link has no skew, and the link into the new flop keeps the hold
    # buffers that the old link had.
    set leaf_net [[$best findITerm Y] getNet]
    set neighbour ""
    for {set reach $chain_reach} {$neighbour eq "" && $reach < 100 * $chain_reach} {set reach [expr {2 * $reach}]} {
        set shortest ""
        for {set index 0} {$index < [llength $chains]} {incr index} {
            if {[lindex $chain_clock $index] ne $port} continue
            if {$shortest ne "" && [llength [lindex $chains $index]] >= [llength [lindex $chains $shortest]]} continue
            foreach inst [lindex $chains $index] {
                if {[lsearch -exact $new_flops $inst] < 0 && [distance $place [center $inst]] <= $reach} {
                    set shortest $index
                    break
                }
            }
        }
        if {$shortest eq ""} continue
        foreach same_leaf {1 0} {
            foreach inst [lindex $chains $shortest] {
                if {[lsearch -exact $new_flops $inst] >= 0} continue
                if {$same_leaf && [[$inst findITerm CLK] getNet] ne $leaf_net} continue
                set gap [distance $place [center $inst]]
                if {$gap <= $reach && ($neighbour eq "" || $gap < $neighbour_gap)} {
                    set neighbour $inst
                    set neighbour_gap $gap
                    set neighbour_chain $shortest
                }
            }
            if {$neighbour ne ""} break
        }
    }
    if {$neighbour eq ""} {
        error "eco: no chain on $port for $name"
    }
    set si [$neighbour findITerm SI]
    set link [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $link
    $si connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set chain [lindex $chains $neighbour_chain]
    set position [lsearch -exact $chain $neighbour]
    lset chains $neighbour_chain [linsert $chain $position $flop]
    puts $record [format "%-48s %9s %9s %5d %-48s %-24s" $name [um [lindex $place 0]] [um [lindex $place 1]] \
        $neighbour_chain [$neighbour getName] [$leaf_net getName]]
}
close $record

# Chain report with the new lengths, as the stitch stage writes it
set report [open $reports/chains.rpt w]
puts $report [format "%-5s %-7s %6s %10s  %s" chain clock length inversions "first .. last"]
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    puts $report [format "%-5d %-7s %6d %10d  %s .. %s" $index [lindex $chain_clock $index] [llength $chain] \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# Timing of the new cones on placement wires, before they are routed
set own [dict create]
foreach inst $new_cells {
    dict set own [$inst getName] 1
}
# The repair moves cells too, so the start cells are locked as well as held.
set held [hold_start_cells $own]
foreach inst $held {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set names_before [cell_names]
estimate_parasitics -placement
repair_design
repair_timing -setup
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set buffers [rename_inserted $names_before place_repair]
legalize_alone [concat [dict keys $own] $buffers]
release_cells $held
puts "eco: placement repair added [llength $buffers] buffers"

set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "eco: $moved start cells moved"
}


# Changes by kind, and the touched nets' wires off
set after [cell_states]
lassign [compare_states $before $after] inserted removed resized rewired
set rerouted [destroy_touched_wires $before [concat $inserted $rewired] [concat $removed $rewired]]

set lines {}
foreach name [lsort $inserted] {
    set inst [$block findInst $name]
    lappend lines "added $name [[$inst getMaster] getName] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
}
foreach name [lsort $removed] {
    lappend lines "removed $name [lindex [dict get $before $name] 0]"
}
write_changes $reports/changes.rpt [list "cells added" [llength $inserted] "cells removed" [llength $removed] \
    "cells rewired" [llength $rewired] "cells moved" $moved "nets rerouted" [llength $rerouted] \
    "fillers removed" $fillers_before] \
    [concat $lines [lmap name $rewired {string cat "rewired " $name}] [lmap name $rerouted {string cat "rerouted " $name}]]
puts "eco: [llength $inserted] cells added, [llength $removed] removed, [llength $rewired] rewired,\
    [llength $rerouted] nets rerouted"

# Route the touched nets, and extracted wires for the post-route repair, which reads this stage as the flow's
# detailed route
route_and_save drt
