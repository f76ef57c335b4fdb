# Scan flops: every DFFHQN becomes the SDFH of its drive

source [file dirname [info script]]/platform.tcl
load_stage pdn

# SDFH stores !D with SE low and !SI with SE high, and shows it on QN as DFFHQN does, so the swap keeps the
# functional polarity and each chain link inverts. SE goes to scan_en now; SI waits on a tie-low net per group
# of flops until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_size 64
set swapped 0
set tie_nets {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_R$} [$old_master getName] -> drive]} continue
    set new_master [$db findMaster SDFH${drive}_ASAP7_75t_R]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable

    if {$swapped % $group_size == 0} {
        set group [expr {$swapped / $group_size}]
        set tie_net [odb::dbNet_create $block scan_tie_$group]
        lappend tie_nets $tie_net
        set tie [odb::dbInst_create $block $tie_master scan_tie_cell_$group]
        [$tie findITerm L] connect $tie_net
    }
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
# Repair would buffer the tie nets, which stitching replaces anyway.
foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
}
puts "scan: $swapped flops swapped, [expr {($swapped + $group_size - 1) / $group_size}] tie cells"
global_connect

save_stage scan
