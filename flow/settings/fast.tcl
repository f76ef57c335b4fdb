# 1.5 GHz grade: the settings by stage that differ from release 1.0's

# Libraries
# SLVT joins the logic, for repair to swap in on the paths that need it, and the flops for the port
# synchronizers that the reset path takes. The scan flops stay RVT, since the stages bar every SDF cell from repair.
set grade(logic_vts) {RVT LVT SLVT}
set grade(flop_vts) {RVT SLVT}

# Placement
# The core reset's path to the port flags is built by hand (flow/reset_path.tcl).
set grade(reset_path) 1

# Clock tree
# The port synchronizers keep the SLVT flop that the reset path took at placement; hold repair would put RVT back.
set grade(held_after_tree) {u_shot_port_reset_sync.stage* u_dens_port_reset_sync.stage*}

# Repair
set grade(setup_margin) {-setup_margin 10}
