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

# Halved pitch over the strip where the pipes meet the banks
# The extra M5 and M7 straps fall halfway between the regular ones across the strip.
lassign $strip strip_west strip_east
foreach {layer width pitch offset} {M5 0.12 5.4 1.5 M7 0.544 5.4 3.0} {
    set first [expr {$offset + $pitch / 2 + ceil(($strip_west - $offset - $pitch / 2) / $pitch) * $pitch}]
    set count [expr {int(($strip_east - $first) / $pitch) + 1}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $first -number_of_straps $count
}

# Top straps under the bump arrays
# VDD and VSS pads stand 25 um apart on each axis, an odd number of half periods of a 10 um pitch, so straps
# that alternate every 5 um run VDD through every VDD pad and VSS through every VSS pad.
set vdd [lsearch -inline -index 0 $bumps VDD]
foreach {layer coordinate} [list M9 [lindex $vdd 1] M8 [lindex $vdd 2]] {
    add_pdn_stripe -grid core -layer $layer -width 1.6 -pitch 10.0 -offset [expr {fmod($coordinate, 10.0)}] \
        -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files: M5 straps over their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage pdn
