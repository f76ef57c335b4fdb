# Timing, area and electrical reports of a stage, into its folder

proc report_stage {reports} {
    report_design_area > $reports/area.rpt
    report_clock_skew -digits 1 > $reports/skew.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $reports/setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold.rpt
    report_worst_slack -max -digits 1 > $reports/summary.rpt
    report_tns -digits 1 >> $reports/summary.rpt
    report_worst_slack -min -digits 1 >> $reports/summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
}
