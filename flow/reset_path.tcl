# Core reset to the port flags
# The core reset clears shot_ready and dens_valid through the asynchronous clear of their port synchronizers,
# and must reach each port within one period less the port's output budget. The timer follows that clear arc
# only on request, so repair never sees the path. Here each port's synchronizer and gate cells move beside the
# port's output buffer and take SLVT, and a buffer chain of their own carries the reset there from the pin's
# input buffer, held from repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_cell [setting reset_chain_cell INVx8_ASAP7_75t_SL]
set chain_pitch [setting reset_chain_pitch 30.0]

proc inst_of {pin} {
    return [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# SLVT twin of a kit cell, where the kit has one
proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

source [file dirname [info script]]/sync_stages.tcl

set sta_preset_clear_arcs_enabled 1
set reset_input [inst_of [get_pins -of_objects [get_nets -of_objects [get_ports rst_core_n]] -filter "direction == input"]]
set feed_net [[$reset_input findITerm Y] getNet]

foreach port {shot_ready dens_valid} sync {u_shot_port_reset_sync u_dens_port_reset_sync} {
    lassign [sync_stages $sync] first_stage second_stage
    set flop [string map {[ \\[ ] \\]} [$second_stage getName]]
    set ends [find_timing_paths -from [get_ports rst_core_n] -through [get_pins $flop/QN] -to [get_ports $port] \
        -unconstrained]
    if {[llength $ends] != 1} {
        error "reset path: no path from rst_core_n through $flop to $port"
    }

    # Cells from the synchronizer's flop to the output buffer
    set cells {}
    set started 0
    set flop_output [get_full_name [get_pins $flop/QN]]
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $flop_output} {
            set started 1
        }
        if {!$started || [get_property $pin direction] ne "output"} continue
        set inst [inst_of $pin]
        if {$inst ne "NULL"} {
            lappend cells $inst
        }
    }
    set output_buffer [lindex $cells end]
    set gates [lrange $cells 0 end-1]

    # Gates beside the output buffer, on the core side of the port, with the synchronizer's first flop
    lassign [inst_centre $output_buffer] x y
    set die [$block getDieArea]
    set inward [expr {$x < [$die xMax] / 2.0 / $dbu ? 2.0 : -2.0}]
    set moved [concat $gates [list $first_stage]]
    foreach inst $moved {
        set x [expr {$x + $inward}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    foreach inst [concat $gates [list $output_buffer]] {
        set twin [slvt_twin $inst]
        if {$twin ne ""} {
            replace_cell [$inst getName] $twin
        }
    }

    # Reset pins of the synchronizer and its bypass, on a chain from the input buffer
    set loads {}
    foreach inst [list $first_stage $second_stage] {
        lappend loads [$inst findITerm RESETN]
    }
    set bypass [$block findInst $sync.u_bypass]
    foreach iterm [$bypass getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getName] eq [[[lindex $loads 0] getNet] getName]} {
            lappend loads $iterm
        }
    }
    lassign [inst_centre $reset_input] x0 y0
    lassign [inst_centre [lindex $gates 0]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

    # Inverter pairs from the pin to the port: up or down from the pin's edge first, then across
    set chain {}
    set count [expr {max(2, 2 * int(ceil($length / $chain_pitch / 2.0)))}]
    set master [[ord::get_db] findMaster $chain_cell]
    set net $feed_net
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * ($index - 0.5) / $count}]
        set rise [expr {abs($y1 - $y0)}]
        if {$distance <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
            set y $y1
        }
        set name ${port}_reset_$index
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${port}_reset_net_$index]
        [$inst findITerm Y] connect $net
        lappend chain [get_cells $name]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inverter $chain {
        set_dont_touch $inverter
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $inverter -filter "direction == output"]]
    }
    # The gates and the nets from the flop to the port, where hold repair would otherwise add buffers
    foreach inst [concat [lrange $gates 1 end] [list $output_buffer]] {
        set_dont_touch [get_cells [$inst getName]]
    }
    foreach inst [concat $gates [list $output_buffer]] {
        set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
    }
    puts [format "reset path %s: %d cells beside %s, %d inverters over %.1f um" $port [llength $moved] \
        [$output_buffer getName] $count $length]
}
set sta_preset_clear_arcs_enabled 0

# The pin's input buffer, sized for both chains and the reset tree, and its net
replace_cell [$reset_input getName] [setting reset_input_cell BUFx6f_ASAP7_75t_SL]
set_dont_touch [get_cells [$reset_input getName]]
set_dont_touch [get_nets [$feed_net getName]]
