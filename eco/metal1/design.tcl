# First metal change on the spare-cell base: ID bits 1:0 swapped between their tie cells, and STATUS bit 6 built
# from the spare cells nearest to its nets, written as pin reconnections for the metal change's routing session

source flow/platform.tcl
read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]
set reports $flow_dir/change
file mkdir $reports

proc fail {message} {
    puts "design: FAIL $message"
    exit 1
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
    format %.1f [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc centroid {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $places]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $places]}]
}

# Cells whose names match a pattern, by the index that the pattern captures
proc cells_by_index {pattern master_pattern count what} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName] -> index] && [string match $master_pattern [[$inst getMaster] getName]]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] != $count} {
        fail "[dict size $found] $what found, $count wanted"
    }
    return $found
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set lines {}
proc reconnect {inst pin net comment} {
    lappend ::lines [format "%-40s %-4s %-36s # %s" [$inst getName] $pin $net $comment]
}

# ID bits 1:0: each bit's read net moves to the pair's other tie cell, whose output was open or on a net of its own
set ties [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {g_id\\\[(\d+)\\\]} [$inst getName] -> bit] && [regexp {^TIE(HI|LO)x1_} $master -> level]} {
        dict set ties $bit $level $inst
    }
}
if {[dict size $ties] != 32} {
    fail "[dict size $ties] ID bits with tie cells, 32 wanted"
}
proc tie_pin {level} {
    expr {$level eq "HI" ? "H" : "L"}
}
proc tie_loads {inst level} {
    set net [[$inst findITerm [tie_pin $level]] getNet]
    expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}
foreach {bit from to} {0 HI LO 1 LO HI} {
    if {[llength [dict get $ties $bit]] != 4} {
        fail "ID bit $bit has not both tie cells"
    }
    set reading [dict get $ties $bit $from]
    set idle [dict get $ties $bit $to]
    if {[tie_loads $reading $from] == 0 || [tie_loads $idle $to] != 0} {
        fail "ID bit $bit is not read from its tie-[string tolower $from] cell"
    }
    set read_net [[$reading findITerm [tie_pin $from]] getNet]
    set idle_net [[$idle findITerm [tie_pin $to]] getNet]
    reconnect $idle [tie_pin $to] [$read_net getName] "ID bit $bit from the tie-[string tolower $to] cell"
    reconnect $reading [tie_pin $from] [expr {$idle_net eq "NULL" ? "-" : "metal1_id${bit}_idle"}] \
        "ID bit $bit: the tie-[string tolower $from] cell idle, as its pair was"
}

# STATUS bit 6: saturated_count non-zero while word 0x4 is requested, ORed into the read data of rsp_rdata[6].
# The flops have QN alone, so a NAND of four QN nets is the OR of four count bits.
set count [cells_by_index {^u_core_regs\.saturated_count\\\[(\d+)\\\]} SDFH* 32 "saturated_count flops"]
set address [cells_by_index {^u_apb_regs\.req_addr\\\[(\d+)\\\]} SDFH* 4 "req_addr flops"]
set response [cells_by_index {^u_core_regs\.rsp_rdata\\\[(6)\\\]} SDFH* 1 "rsp_rdata\[6\] flops"]

# The cut: the net nearest to rsp_rdata[6]'s D that carries read data of bit 6 alone (saturated_count[6] among its
# sources, and neither the flop itself nor the request's write flag). Its loads on the way to D take the new term.
set own [dict get $response 6]
set write_flag [dict get [cells_by_index {^u_apb_regs\.(req_write)\$} SDFH* 1 "req_write flops"] req_write]
set data_source [dict get $count 6]

proc is_source {inst} {
    if {$inst eq ""} {
        return 1
    }
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]}
}

# Registers and macros that a net depends on
proc sources_of {net} {
    if {[dict exists $::sources [$net getName]]} {
        return [dict get $::sources [$net getName]]
    }
    set found [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_source $inst]} {
            dict set found [$inst getName] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                foreach name [sources_of [$input getNet]] {
                    dict set found $name 1
                }
            }
        }
    }
    dict set ::sources [$net getName] [dict keys $found]
    return [dict keys $found]
}
set sources [dict create]

proc is_read_data {net} {
    set names [sources_of $net]
    expr {[$::data_source getName] in $names && [$::own getName] ni $names && [$::write_flag getName] ni $names}
}

# Breadth first from D through the gates, nearest net first
set d_net [[$own findITerm D] getNet]
set pending [list $d_net]
set seen [dict create]
set half ""
while {[llength $pending] > 0 && $half eq ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$net ne $d_net && [is_read_data $net]} {
        set half $net
        break
    }
    set driver [driver_cell $net]
    if {[is_source $driver]} continue
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
        }
    }
}
if {$half eq ""} {
    fail "no net in the cone of rsp_rdata\[6\] carries its read data alone"
}

# Gates between that net and D, and the pins where it enters them
proc fanin_cells {net depth} {
    set cells [dict create]
    if {$depth == 0} {
        return $cells
    }
    set driver [driver_cell $net]
    if {[is_source $driver]} {
        return $cells
    }
    dict set cells [$driver getName] $driver
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set cells [dict merge $cells [fanin_cells [$input getNet] [expr {$depth - 1}]]]
        }
    }
    return $cells
}
set behind_d [fanin_cells $d_net 8]
set between [dict create]
set pending [list $half]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $behind_d [$inst getName]] && ![dict exists $between [$inst getName]]} {
            dict set between [$inst getName] $inst
            lappend pending [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
        }
    }
}
set cut_pins [lmap iterm [$half getITerms] {
    expr {[$iterm isInputSignal] && [dict exists $between [[$iterm getInst] getName]] ? $iterm : [continue]}
}]

# Polarity: D as a function of the cut net and of the other inputs of the gates between, each taken back through
# buffers and inverters to the net they repeat, over every assignment
proc function_of {inst} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set text [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$output getMTerm] getName]] 0] function]
    if {![regexp {^[A-Za-z0-9_()!*+^ ]+$} $text]} {
        fail "function $text of [[$inst getMaster] getName] is not read"
    }
    return $text
}
proc root_of {net} {
    set inverted 0
    set driver [driver_cell $net]
    while {![is_source $driver] && [regexp {^(BUF|INV)x} [[$driver getMaster] getName] -> kind]} {
        set inverted [expr {$inverted ^ ($kind eq "INV")}]
        set net [[$driver findITerm A] getNet]
        set driver [driver_cell $net]
    }
    list $net $inverted
}
proc value_of {net values} {
    if {$net eq $::half} {
        return [dict get $values $net]
    }
    set driver [driver_cell $net]
    if {$driver ne "" && [dict exists $::between [$driver getName]]} {
        set text [function_of $driver]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                regsub -all "\\m[[$input getMTerm] getName]\\M" $text [value_of [$input getNet] $values] text
            }
        }
        return [expr [string map {* && + || ! !} $text]]
    }
    lassign [root_of $net] root inverted
    expr {[dict get $values $root] ^ $inverted}
}
set variables [list $half]
foreach inst [dict values $between] {
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq $half} continue
        set driver [driver_cell [$input getNet]]
        if {$driver eq "" || ![dict exists $between [$driver getName]]} {
            set root [lindex [root_of [$input getNet]] 0]
            if {$root ni $variables} {
                lappend variables $root
            }
        }
    }
}
if {[llength $variables] > 12} {
    fail "[llength $variables] inputs between the cut and D"
}
set polarity ""
for {set code 0} {$code < 1 << ([llength $variables] - 1)} {incr code} {
    set values [dict create]
    foreach variable [lrange $variables 1 end] bit [split [format %0*b [expr {[llength $variables] - 1}] $code] {}] {
        dict set values $variable $bit
    }
    set low [value_of $d_net [dict merge $values [dict create $half 0]]]
    set high [value_of $d_net [dict merge $values [dict create $half 1]]]
    if {$low == $high} continue
    set follows [expr {$high == 1 ? "same" : "inverse"}]
    if {$polarity ne "" && $polarity ne $follows} {
        fail "D of rsp_rdata\[6\] follows [$half getName] both ways"
    }
    set polarity $follows
}
if {$polarity eq ""} {
    fail "D of rsp_rdata\[6\] does not depend on [$half getName]"
}

# New gates: role, spare type, inputs (nets or roles); the last one drives the cut pin.
set gates {}
for {set group 0} {$group < 8} {incr group} {
    set inputs {}
    for {set bit [expr {4 * $group}]} {$bit < 4 * $group + 4} {incr bit} {
        lappend inputs [[[dict get $count $bit] findITerm QN] getNet]
    }
    lappend gates [list count_any_$group nand4 $inputs]
}
lappend gates [list count_none_low nor4 {count_any_0 count_any_1 count_any_2 count_any_3}]
lappend gates [list count_none_high nor4 {count_any_4 count_any_5 count_any_6 count_any_7}]
set qn [lmap bit {0 1 2 3} {[[dict get $address $bit] findITerm QN] getNet}]
lappend gates [list address_2 invx2 [list [lindex $qn 2]]]
lappend gates [list not_status nand4 [list [lindex $qn 3] address_2 [lindex $qn 1] [lindex $qn 0]]]
lappend gates [list not_saturated_read ao22 {count_none_low count_none_high not_status not_status}]
# Where D follows the cut net, the net takes the OR of the new term, and where D is its inverse, the AND of its
# inverse (an AO22 whose B inputs stay on the tie). The read data lies on the crossing from req_addr, bound to one
# core period: on a trial base an inverter and a NAND2 left it 24 ps, and an AO22 for the OR 4 ps.
if {$polarity eq "same"} {
    lappend gates [list read_inverse invx2 [list $half]]
    lappend gates [list read_half nand2 {read_inverse not_saturated_read}]
} else {
    lappend gates [list read_half ao22 [list $half not_saturated_read]]
}
set input_pins {nand4 {A B C D} nor4 {A B C D} invx2 {A} ao22 {A1 A2 B1 B2} nand2 {A B}}
set output_pin {nand4 Y nor4 Y invx2 Y ao22 Y nand2 Y}

# Free spares by type: output open, every input on its cluster's tie net
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]
            || ![dict exists $input_pins $type]} continue
    if {[[$inst findITerm [dict get $output_pin $type]] getNet] ne "NULL"} continue
    set tied 1
    foreach pin [dict get $input_pins $type] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match spare_c*_tie_net_* [$net getName]]} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $type $inst
    }
}

# Each gate goes to the free spare nearest to the centroid of its inputs and the cut. Of the gates whose inputs
# are placed, the one with the nearest spare goes first, so that a gate beside its cluster is not crowded out by
# one that stands between two.
proc place_of {input} {
    if {[dict exists $::chosen $input]} {
        return [center [dict get $::chosen $input]]
    }
    return [center [driver_cell $input]]
}
set roles [dict create]
foreach gate $gates {
    dict set roles [lindex $gate 0] 1
}
proc is_ready {inputs} {
    foreach input $inputs {
        if {[dict exists $::roles $input] && ![dict exists $::chosen $input]} {
            return 0
        }
    }
    return 1
}
set sink [centroid [lmap iterm $cut_pins {center [$iterm getInst]}]]
set chosen [dict create]
set placed {}
while {[llength $placed] < [llength $gates]} {
    set best ""
    foreach gate $gates {
        lassign $gate role type inputs
        if {[dict exists $chosen $role] || ![is_ready $inputs]} continue
        if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
            fail "no free $type spare for $role"
        }
        set target [centroid [concat [lmap input $inputs {place_of $input}] [list $sink]]]
        foreach spare [dict get $free $type] {
            set gap [distance $target [center $spare]]
            if {$best eq "" || $gap < [lindex $best 2]} {
                set best [list $role $spare $gap]
            }
        }
    }
    lassign $best role spare gap
    set type [lindex [lsearch -inline -index 0 $gates $role] 1]
    dict set free $type [lsearch -all -inline -exact -not [dict get $free $type] $spare]
    dict set chosen $role $spare
    lappend placed [list $role $type $spare $gap]
}
set report [lmap gate $gates {
    lassign [lsearch -inline -index 0 $placed [lindex $gate 0]] role type spare gap
    format "%-20s %-6s %-22s %8s %8s %7s" $role $type [$spare getName] [um [lindex [center $spare] 0]] \
        [um [lindex [center $spare] 1]] [um $gap]
}]

# Reconnections: each used input from its tie net to its signal, each output to a new net, the cut pin to the last
foreach gate $gates {
    lassign $gate role type inputs
    set spare [dict get $chosen $role]
    foreach pin [dict get $input_pins $type] input $inputs {
        if {$input eq ""} continue
        set net [expr {[dict exists $chosen $input] ? "metal1_$input" : [$input getName]}]
        reconnect $spare $pin $net $role
    }
    reconnect $spare [dict get $output_pin $type] metal1_$role $role
}
foreach iterm $cut_pins {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] metal1_read_half "rsp_rdata\[6\] read data, with STATUS bit 6"
}

set out [open $reports/reconnect.txt w]
puts $out "# instance pin net: ID revision 2 and STATUS bit 6"
puts $out [join $lines \n]
close $out
set out [open $reports/design.rpt w]
puts $out [format "%-20s %-6s %-22s %8s %8s %7s" role type spare x_um y_um off_um]
puts $out [join $report \n]
puts $out "cut [$half getName] ([expr {$polarity eq "same" ? "D follows it" : "D is its inverse"}]) at\
    [join [lmap iterm $cut_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"
close $out
puts "design: [llength $gates] spares, [llength $lines] reconnections, cut at [$half getName] ($polarity)"
