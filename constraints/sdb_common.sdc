# Magway-SDB clocks, ports and exceptions shared by the three modes and the layout flow (ps, fF)

# Clocks
# The core period outside shift is release 1.0's 740.7 ps (1.35 GHz) unless SDB_CORE_PERIOD_PS names another
# grade's, as the 1.5 GHz grade's 666.6 ps. The crossing and reset bounds below are one such period: 740 ps,
# within release 1.0's limit of 0.74 ns, or the grade's period itself.
if {[info exists ::env(SDB_CORE_PERIOD_PS)] && $::env(SDB_CORE_PERIOD_PS) ne ""} {
    set core_func_period $::env(SDB_CORE_PERIOD_PS)
    set core_bound $core_func_period
} else {
    set core_func_period 740.7
    set core_bound 740
}
set core_period [expr {$sdb_mode eq "shift" ? 10000.0 : $core_func_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period 10000.0 [get_ports clk_apb]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode selection
if {$sdb_mode eq "shift"} {
    # Shift holds the test pins on: every clock gate open, reset pins straight to the flops, scan muxes on SI.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdb_mode in {func bist}} {
    # Functional and BIST modes never shift, and test_mode is tied low on the board outside test, so the
    # scan muxes stay on D, every clock gate follows its enable and the reset synchronizers drive the resets.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdb_mode eq "bist"} {
    # BIST runs with the BIST engine owning every macro port, so the wrappers' muxes pass the BIST side.
    # The select is the engine's bist_active register, which the flop's inverted output carries.
    set_case_analysis 0 [get_pins -of_objects [get_cells u_mbist.bist_active*] -filter "direction == output"]
}

# Drivers and loads
# The hand-off timing views leave the driver out, since a driver here would count into every arc of the view.
if {![info exists ::sdb_timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival clk_apb]

# Scan ports: chains 0 to 14 shift on clk_core and chain 15 on clk_apb
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs {*}[get_ports scan_in[$chain]]
    lappend core_scan_outputs {*}[get_ports scan_out[$chain]]
}
set apb_scan_inputs [get_ports scan_in[15]]
set apb_scan_outputs [get_ports scan_out[15]]

if {$sdb_mode eq "shift"} {
    # Tester ports, 3 ns outside each
    set core_inputs [concat [get_ports {shot_data* shot_valid dens_ready}] $core_scan_inputs]
    set core_outputs [concat [get_ports {shot_ready dens_data* dens_valid dens_last}] $core_scan_outputs]
    set apb_inputs [concat [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}] $apb_scan_inputs]
    set apb_outputs [concat [get_ports {apb_prdata* apb_pready apb_pslverr}] $apb_scan_outputs]
    foreach side {-max -min} delay {3000 0} {
        set_input_delay {*}$core_edge $side $delay $core_inputs
        set_output_delay {*}$core_edge $side $delay $core_outputs
        set_input_delay {*}$apb_edge $side $delay $apb_inputs
        set_output_delay {*}$apb_edge $side $delay $apb_outputs
    }
} else {
    # Shot bus, west edge
    set_input_delay {*}$core_edge -max 300 [get_ports {shot_data* shot_valid}]
    set_input_delay {*}$core_edge -min 0 [get_ports {shot_data* shot_valid}]
    set_output_delay {*}$core_edge -max 300 [get_ports shot_ready]
    set_output_delay {*}$core_edge -min 0 [get_ports shot_ready]

    # Density bus, east edge
    set_input_delay {*}$core_edge -max 330 [get_ports dens_ready]
    set_input_delay {*}$core_edge -min 0 [get_ports dens_ready]
    set_output_delay {*}$core_edge -max 330 [get_ports {dens_data* dens_valid dens_last}]
    set_output_delay {*}$core_edge -min 0 [get_ports {dens_data* dens_valid dens_last}]

    # APB, south edge
    set_input_delay {*}$apb_edge -max 5000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
    set_input_delay {*}$apb_edge -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
    set_output_delay {*}$apb_edge -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
    set_output_delay {*}$apb_edge -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

    # Scan ports, south edge
    # Outside shift the tester drives and samples the scan pins as it does the functional pins of the same
    # clock, so the core chains get the shot bus's 300 ps and the APB chain the APB's 5 ns. The -min of 0 keeps
    # the hold check of shift, so that the layout's hold repair also covers the shift paths from scan_in.
    set_input_delay {*}$core_edge -max 300 $core_scan_inputs
    set_input_delay {*}$core_edge -min 0 $core_scan_inputs
    set_output_delay {*}$core_edge -max 300 $core_scan_outputs
    set_output_delay {*}$core_edge -min 0 $core_scan_outputs
    set_input_delay {*}$apb_edge -max 5000 $apb_scan_inputs
    set_input_delay {*}$apb_edge -min 0 $apb_scan_inputs
    set_output_delay {*}$apb_edge -max 5000 $apb_scan_outputs
    set_output_delay {*}$apb_edge -min 0 $apb_scan_outputs
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so they get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Crossings between clk_core and clk_apb
# The two clocks are asynchronous. Every path between them ends in an sdb_sync or in a held word that a
# synchronized toggle qualifies, so we bound each by one core period and drop its hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Asynchronous inputs
# The resets assert asynchronously into the reset synchronizers. Neither has a clock, so we bound each by
# one core period into the registers, clock gates and register files, without a hold check. rst_apb_n
# also reaches apb_pready through the reset gating after its flop, while apb_pslverr is a plain flop that the
# synchronous reset clears. The 5 ns APB budget leaves the apb_pready path no room under that bound, and the
# APB master takes it as asynchronous, so it stays open.
set async_inputs [get_ports {rst_core_n rst_apb_n}]
set async_ends [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {![string match */CLK [get_full_name $pin]]} {
        lappend async_ends $pin
    }
}
set_max_delay $core_bound -ignore_clock_latency -from $async_inputs -to $async_ends
set_false_path -hold -from $async_inputs
# The core reset closes shot_ready and dens_valid through the asynchronous clear of their port synchronizers,
# an arc that the timer does not follow, so no bound is set here. The bench's reset runs check that both fall
# in the cycle of the reset.
