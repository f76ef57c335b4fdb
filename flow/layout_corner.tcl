# Kit views of one corner and a routed database, for the sessions that read a finished layout

source [file dirname [info script]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Cells first, so that their ps and fF are the units. The register files have one view, which serves every corner.
set code [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
set lib_files {}
foreach vt [setting flop_vts {RVT}] {
    lappend lib_files $nldm/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
foreach group {INVBUF SIMPLE AO OA} {
    foreach vt [setting logic_vts {RVT LVT}] {
        lappend lib_files {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib.gz]
    }
}
lappend lib_files $nldm/fakeregfile_128x64.lib $nldm/fakeregfile_64x64.lib
foreach lib $lib_files {
    read_liberty -corner $corner $lib
}

# Wire values as the flow's stages set them
read_db $::env(LAYOUT_ODB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
