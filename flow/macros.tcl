# Macro placement: each register file goes to the slot of plan.tcl that its instance name gives

source [file dirname [info script]]/platform.tcl
load_stage floorplan
source $flow_dir/floorplan/plan.tcl

# Slots by name: the FIFO's slot, or a bank and its buffer (the database keeps the brackets escaped)
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeregfile_* $master]} continue
    set name [$inst getName]
    if {[regexp {^g_fifo_ram\\?\[(\d)\\?\]\.} $name -> slot]} {
        set role fifo$slot
    } elseif {[regexp {^g_bank\\?\[(\d)\\?\]\.g_ram\\?\[(\d)\\?\]\.} $name -> bank buffer]} {
        set role bank${bank}_buffer$buffer
    } else {
        error "macros: no slot for $name"
    }
    lassign [dict get $macro_slots $role] slot_master x y orient
    if {$slot_master ne $master} {
        error "macros: $name is a $master, slot $role wants $slot_master"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts "macros: $role $name at $x $y $orient"
    incr placed
}
if {$placed != [dict size $macro_slots]} {
    error "macros: $placed placed for [dict size $macro_slots] slots"
}

save_stage macros
