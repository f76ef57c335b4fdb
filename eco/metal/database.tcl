# Metal change: the database of the spliced DEF, with the cells and nets that the base holds from repair, saved as
# the eco stage of the change's folder, from which the flow's finish stage writes the views

source flow/platform.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_def $flow_dir/change/patched.def
set block [ord::get_db_block]

set changes [dict create]
set input [open $flow_dir/change/touched.txt]
while {[gets $input line] >= 0} {
    lassign $line kind name
    dict lappend changes $kind $name
}
close $input

# The base's held cells and nets but those that the change removed, and the nets that it created, as the base
# holds the spares' and the ID pairs' nets
set held 0
set input [open $flow_dir/change/held.txt]
while {[gets $input line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
        incr held
    } elseif {$kind ne "net" || ![dict exists $changes removed] || $name ni [dict get $changes removed]} {
        puts "metal: FAIL held $kind $name is not in the change"
        exit 1
    }
}
close $input
set created [expr {[dict exists $changes created] ? [dict get $changes created] : {}}]
foreach name $created {
    [$block findNet $name] setDoNotTouch 1
}
puts "metal: $held cells and nets held as in the base, [llength $created] new nets held"

save_stage eco
