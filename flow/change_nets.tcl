# Nets that a metal-only change is likely to tap or cut: the spares' tie nets, the ID pairs' nets, and the nets of
# the core and APB registers with the logic cones that feed them, back to the registers and ports before them

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

proc change_nets {} {
    set nets [dict create]
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set tie [string match TIE* $master]
        set register [regexp {^u_(core|apb)_regs\.} $name]
        if {!($tie && ([string match spare_* $name] || [string match *g_id* $name])) && !$register} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK GCLK SE SI}} continue
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] 1
            if {$register && [$iterm isInputSignal]} {
                lappend pending $net
            }
        }
    }

    # Cones back to registers and ports
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || [sequential [$iterm getInst]]} continue
            foreach input [[$iterm getInst] getITerms] {
                set before [$input getNet]
                if {![$input isInputSignal] || $before eq "NULL" || [$before getSigType] ne "SIGNAL"} continue
                if {[dict exists $nets [$before getName]]} continue
                dict set nets [$before getName] 1
                lappend pending $before
            }
        }
    }
    return [dict keys $nets]
}

# Range of routing layers for those nets, and their list in the stage's reports
proc hold_change_nets {layers} {
    set nets [lsort [change_nets]]
    net_routing_layers $nets {*}$layers
    set list [open $::reports/change_nets.txt w]
    puts $list [join $nets "\n"]
    close $list
    puts "change nets: [llength $nets] nets on [join $layers { to }]"
}
