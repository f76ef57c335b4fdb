# Floorplan: the outline of plan.tcl, rows and tracks

source [file dirname [info script]]/platform.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $flow_dir/synth/sdb_synth.v
link_design sdb
read_sdc constraints/sdb_flow.sdc

source $flow_dir/floorplan/plan.tcl
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
    -core_area "0 0 $die_width $die_height"
source $platform/openRoad/make_tracks.tcl

report_design_area
save_stage floorplan
