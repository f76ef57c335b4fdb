# Metal change: the database of the spliced DEF, with the cells and nets that the base holds from repair, saved as
# the eco stage of the change's folder, from which the flow's finish stage writes the views

source flow/platform.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_def $flow_dir/change/patched.def
set block [ord::get_db_block]

set input [open $flow_dir/change/held.txt]
set held 0
while {[gets $input line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        puts "metal: FAIL held $kind $name is not in the change"
        exit 1
    }
    $object setDoNotTouch 1
    incr held
}
close $input
puts "metal: $held cells and nets held as in the base"

save_stage eco
