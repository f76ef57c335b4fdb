# Synthesis of sdb for gatesyn: gatesyn tools/synth.tcl OUT_DIR PIPES [RTL files..]
# Without files, the list comes from design.json.

lassign $argv out_dir pipes
set sources [lrange $argv 2 end]
if {![llength $sources]} {
    set handle [open design.json]
    set design [read $handle]
    close $handle
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> quoted]} {
        error "design.json names no files"
    }
    set sources [regexp -all -inline {[^",\s]+} $quoted]
}
file mkdir $out_dir
set_thread_count 8

# Libraries: slow corner, RVT and LVT logic, RVT flops and clock gates, macros last
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT} {
    read_liberty [glob $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeregfile_128x64.lib
read_liberty $nldm/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Cells kept out of the mapping
# DFFHQx4 has no scan twin, and the scan cells come in later by swap. The fractional sizes are the
# platform's own bar against pin crowding. Clock gates come only from the wrapper.
set_dont_use {DFFHQx4_ASAP7_75t_R SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Constant, equal and complementary registers stay, so that the sign-off's RTL check and the
# equivalence check pair every register with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_apb_n}

read_rtl -top sdb -parameter PIPES=$pipes -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff constraints/sdb_func.sdc

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/sdb_synth.v
