# Timing repair of a stage: setup at the slow corner, hold at both with a margin

# Hold is last repaired on the global route's wires. The detailed route then moved the clock arrivals of two
# gated branches apart and took 11 ps from a scan link between them, so the margin is 20 ps.
proc repair_stage {args} {
    repair_timing -setup -hold -hold_margin 20 {*}[setting setup_margin {}] {*}$args
}
