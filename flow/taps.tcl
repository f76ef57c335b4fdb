# Rows cut round the macros, and tap cells

source [file dirname [info script]]/platform.tcl
load_stage pins
source $flow_dir/floorplan/plan.tcl

# The kit wants a tap within 30 um of every cell. Taps every 25 um, staggered by row, leave room for the
# row ends that the macros cut. The 10 um bank channels keep their rows, so they get taps too.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 1.0

save_stage taps
