# Timing repair of a stage, with a wider hold margin at the register files

# The register files have one view for both corners, so hold at their inputs loses some 12 ps more from the slow
# corner to the fast one than at the cells (-1.7 ps at the fast corner after a 10 ps margin at the slow one). Their
# clock pins take 20 ps more hold uncertainty during repair, and the SDC's 8 ps again for the reports.
proc repair_stage {} {
    set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] \
        -filter "name =~ *clk"]
    set_clock_uncertainty -hold 28 $macro_clocks
    repair_timing -setup -hold -hold_margin 10
    set_clock_uncertainty -hold 8 $macro_clocks
}
