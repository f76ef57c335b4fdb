# Spare-cell base of the 1.5 GHz grade: the grade's settings, then the spare stage and the routing of the nets that a
# metal-only change may touch

source [file dirname [info script]]/fast.tcl

# Placement
# Clusters stand on a 24 um grid, so every logic cell has one within 24 um along the wires. The gates are SLVT,
# because a change must meet the period with the spares' own drives, and the flops are the grade's RVT scan flop.
set grade(spares) 1
set grade(spare_pitch) 24.0
set grade(spare_gate_vt) SL
set grade(spare_flop) SDFHx1_ASAP7_75t_R
set grade(spare_tie) TIELOx1_ASAP7_75t_R
set grade(spare_ties) 2
set grade(spare_mix) {
    invx2 INVx2 2
    invx4 INVx4 1
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    nand4 NAND4xp75 2
    nor4 NOR4xp75 2
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    xor2 XOR2x1 1
    ao22 AO22x1 1
    bufx4 BUFx4 1
    bufx8 BUFx8 1
}
set grade(spare_flops) 2
# The clusters nearest to the core and APB registers hold four NAND4 and four NOR4, so that an OR of a whole counter
# finds its first level within reach of every bit.
set grade(spare_register_cells) {u_core_regs.* u_apb_regs.*}
set grade(spare_register_mix) {nand4 4 nor4 4}
set grade(id_bits) 32

# Global route
# The spares' tie nets, the ID pairs and the nets of the core and APB registers keep to M2 to M5, the layers that a
# metal-only change may redraw.
set grade(change_layers) {M2 M5}
