# Timing repair of a stage: setup at the slow corner, hold at both with a margin

proc repair_stage {} {
    repair_timing -setup -hold -hold_margin 10
}
