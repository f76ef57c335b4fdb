# Metal change: the cells and nets that the base's database holds from repair, which its DEF does not carry

read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]
set out [open $::env(FLOW_DIR)/change/held.txt w]
set count 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out "instance [$inst getName]"
        incr count
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $out "net [$net getName]"
        incr count
    }
}
close $out
puts "metal: $count cells and nets held in the base"
