# Hand-off views of the routed block: the abstract LEF, and the timing view and parasitics of the corner in VIEW_CORNER
# Each corner's view is written in a run of its own. With both corners loaded, the fast view took the slow
# corner's clock-to-output and hid hold misses at the level above.

set corner $::env(VIEW_CORNER)
source [file dirname [info script]]/layout_corner.tcl

set views $::env(LAYOUT_DIR)/views
file mkdir $views

# Parasitics of this corner
# The kit's extraction rules hold one process model, so every corner gets the same wire values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/sdb_$corner.spef
read_spef $views/sdb_$corner.spef

# Functional constraints without the port driver, which the integrating level supplies
set ::clock_tree_built 1
set ::sdb_timing_views 1
read_sdc constraints/sdb_func.sdc

write_timing_model -corner $corner -library_name sdb_$corner $views/sdb_$corner.lib
# Abstract with the slow view, and supply pins on the M9 straps
# The bumps land on the M9 straps, which the abstract would otherwise give only as obstruction, with the
# supplies left as small pins where the lower straps meet the outline. These pins live in this session only.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set top_layer [[ord::get_db_tech] findLayer M9]
    foreach name {VDD VSS} {
        set port [$block findBTerm $name]
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $top_layer} continue
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin $top_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $views/sdb.lef
}
