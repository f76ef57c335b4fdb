# Constraints of the mode in VIEW_MODE as read on the routed layout at the corner in VIEW_CORNER
# The port budgets count from the mean clock arrival, which the SDC turns into a reference pin from this
# corner's clock tree, so every mode and corner gets a file and a session of its own.

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
source [file dirname [info script]]/layout_corner.tcl
set views $::env(LAYOUT_DIR)/views
read_spef $views/sdb_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/sdb_$mode.sdc
write_sdc $views/sdb_${mode}_$corner.sdc
