# Power grid: rails, M5 to M7 straps, wide M8 and M9 straps under the bumps

source [file dirname [info script]]/platform.tcl
load_stage taps
source $flow_dir/floorplan/plan.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 3.0

# Single straps between those of the regular pattern, kept clear of the M5 pins at the die edge
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edge_pins {}
foreach port [[ord::get_db_block] getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend edge_pins [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
            }
        }
    }
}
proc add_strap {layer width x net} {
    if {$layer eq "M5"} {
        foreach {west east} $::edge_pins {
            if {$x + $width / 2 + 0.2 > $west && $x - $width / 2 - 0.2 < $east} {
                return
            }
        }
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch 5.4 -offset $x -number_of_straps 1 -nets $net
}

# Halved pitch over the strip where the pipes meet the banks
# A rail's straps stand every 5.4 um and the two rails alternate, so the added ones take the quarter points.
lassign $strip strip_west strip_east
foreach {layer width offset} {M5 0.12 1.5 M7 0.544 3.0} {
    for {set x [expr {$offset + 1.35 + ceil(($strip_west - $offset - 1.35) / 5.4) * 5.4}]} {$x <= $strip_east} \
        {set x [expr {$x + 5.4}]} {
        add_strap $layer $width $x VSS
        add_strap $layer $width [expr {$x + 2.7}] VDD
    }
}

# Bank channels: M5 straps of both rails near each macro wall
# The regular straps leave a rail as little as one strap in a 10 um channel, and the clock buffers at its far
# end then drew their current along 6 um of M1 and M2 rail. The added straps take the odd eighth points of the
# 5.4 um pattern, 0.675 um from every regular strap and from the quarter points. They run the core's height, so
# the north row's pairs serve the south row too.
set bank_width [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getWidth]) / $dbu}]
dict for {role slot} $macro_slots {
    if {![regexp {^bank(\d)_buffer0$} $role -> bank] || $bank > 3} continue
    set wall_west [expr {[lindex $slot 1] + $bank_width + $macro_halo + 0.3}]
    set wall_east [expr {[lindex [dict get $macro_slots bank${bank}_buffer1] 1] - $macro_halo - 0.3}]
    set first [expr {2.175 + ceil(($wall_west - 2.175) / 1.35) * 1.35}]
    set last [expr {2.175 + floor(($wall_east - 2.175) / 1.35) * 1.35}]
    add_strap M5 0.12 $first VDD
    add_strap M5 0.12 [expr {$first + 1.35}] VSS
    add_strap M5 0.12 [expr {$last - 1.35}] VSS
    add_strap M5 0.12 $last VDD
}

# Top straps under the bump arrays
# floorplan.py sets their pitch from the bump pitch, so every pad lies over straps of its own rail only.
lassign $top_straps top_width top_pitch
set vdd [lsearch -inline -index 0 $bumps VDD]
foreach {layer coordinate} [list M9 [lindex $vdd 1] M8 [lindex $vdd 2]] {
    add_pdn_stripe -grid core -layer $layer -width $top_width -pitch $top_pitch \
        -spacing [expr {$top_pitch / 2 - $top_width}] -offset [expr {fmod($coordinate, $top_pitch)}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files: M5 straps over their M4 supply pins
# The FIFO pair stands 0.128 um apart, and a halo between them kept each grid up to 2.4 um short of the other.
define_pdn_grid -name fifo -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo "$macro_halo 0 $macro_halo 0"
add_pdn_stripe -grid fifo -layer M5 -width 0.216 -pitch 1.08 -offset 0.5
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage pdn
