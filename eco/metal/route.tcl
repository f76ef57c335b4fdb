# Metal change, routing session: the pin reconnections applied to the base's routed DEF, and the touched nets
# routed on M2 to M5 around every other net, which is held as it stands

source flow/platform.tcl
set start_def $::env(METAL_START_DEF)
set reconnections $::env(METAL_RECONNECT)
set reports $flow_dir/change
file mkdir $reports

# A session from the DEF: the nets are made special below, which a session from the database does not take.
foreach lef $lef_files {
    read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc fail {message} {
    puts "metal: FAIL $message"
    exit 1
}

proc placements {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}

proc via_name {shape} {
    set via [$shape getTechVia]
    expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}
}

# Vias of a net onto cell pins, which lie on M1
proc pin_vias {net} {
    set places {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $::itr begin $wire
        while {[$::itr next $::shape]} {
            if {[$::shape isVia] && [via_name $::shape] eq "VIA12"} {
                lappend places [$::shape getViaXY]
            }
        }
    }
    return [lsort $places]
}

set start_places [placements]

# Reconnections: instance, pin and net a line, where a net of - leaves the pin open
set touched [dict create]
set created {}
set count 0
set input [open $reconnections]
while {[gets $input line] >= 0} {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name pin net_name]} {
        fail "unreadable line in $reconnections: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $name"
    }
    set net [$block findNet $net_name]
    if {$net_name eq "-"} {
        set net ""
    } elseif {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    if {$net ne "" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        fail "$net_name is a supply or special net"
    }
    set old [$iterm getNet]
    if {$old eq "NULL" && $net eq ""} {
        fail "$name/$pin is open already"
    }
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            fail "$name/$pin is on $net_name already"
        }
        dict set touched [$old getName] [pin_vias $old]
        $iterm disconnect
    }
    if {$net ne ""} {
        $iterm connect $net
        if {![dict exists $touched $net_name]} {
            dict set touched $net_name [pin_vias $net]
        }
    }
    incr count
}
close $input
if {$count == 0} {
    fail "$reconnections holds no reconnection"
}
set start_vias $touched

# Nets that the change left without pins go
set removed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        lappend removed $name
    }
}
puts "metal: $count pins reconnected, [dict size $touched] nets touched, [llength $created] created, [llength $removed] removed"

# Every other net is held: its wires become special wires of the same shapes, which the routers take as fixed.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal: $held nets held"

# Route of the touched nets alone, on M2 to M5
set_routing_layers -signal M2-M5
global_route -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/drc.rpt -verbose 1
if {[file size $reports/drc.rpt] > 0} {
    fail "detailed route left violations, see $reports/drc.rpt"
}
puts "metal: touched nets routed without violations"

# Layers of the new wires, and the vias onto cell pins, which lie on M1
set layers [dict create]
set unrouted {}
set end_vias [dict create]
foreach name [lsort [dict keys $start_vias]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set end_vias $name [pin_vias $net]
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        if {[$net getWire] ne "NULL"} {
            $itr begin [$net getWire]
            while {[$itr next $shape]} {
                dict incr layers [expr {[$shape isVia] ? [via_name $shape] : [[$shape getTechLayer] getName]}]
            }
        }
    }
}

# A via onto a pin that stands where one stood before, on whichever net, leaves M1 as it was.
proc via_places {vias} {
    set places [dict create]
    dict for {name list} $vias {
        foreach place $list {
            dict lappend places $place $name
        }
    }
    return $places
}
set before [via_places $start_vias]
set after [via_places $end_vias]
set moved_vias {}
foreach {from to kind} [list $before $after gone $after $before new] {
    dict for {place names} $from {
        if {![dict exists $to $place]} {
            foreach name $names {
                lappend moved_vias [format "%-36s %-4s %s" $name $kind [lmap value $place {expr {double($value) / [$block getDbUnitsPerMicron]}}]]
            }
        }
    }
}
puts "metal: shapes by layer: [join [lmap {layer shapes} [lsort -stride 2 $layers] {string cat $layer " " $shapes}] {, }]"
set outside [lmap layer [dict keys $layers] {expr {$layer in {M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45} ? [continue] : $layer}}]
if {[llength $outside] > 0} {
    fail "new wires on [join $outside {, }], outside M2 to M5"
}
if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] touched nets without wires: [join $unrouted { }]"
}
if {[placements] ne $start_places} {
    fail "cells changed"
}

set out [open $reports/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $out "touched $name"
}
foreach name [lsort $removed] {
    puts $out "removed $name"
}
foreach name [lsort $created] {
    puts $out "created $name"
}
close $out
set out [open $reports/pin_vias.txt w]
puts $out "# net, and a via onto a cell pin that is gone or new there, x and y in um"
foreach line [lsort $moved_vias] {
    puts $out $line
}
close $out
set nets [lsort -unique [lmap line $moved_vias {lindex $line 0}]]
puts "metal: [llength $moved_vias] vias onto cell pins gone or new, on [llength $nets] nets"
write_def $reports/routed.def
