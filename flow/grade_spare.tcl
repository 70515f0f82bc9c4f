# The spare revision of the 115 MHz grade, on top of settings.tcl: the same RTL,
# macros, period, outline, pin edges and layers, with spare cell clusters for a
# later metal-only change (Kerry-CE Specification, Spare cells).

# A cluster: the two-input gates, inverters, mux, and-or-invert gates and buffer
# that a patch is mapped onto, one scan flop with an asynchronous reset, tie cells
# for the inputs at the Liberty fanout limit of 8, and two antenna diodes with
# open pins (design review DR-32).
set spare_cluster {
  sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1
  sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_diode sg13g2_antennanp
set spare_diodes 2

# Every cell of the chain street and of the register block, register port and
# input unit has a cluster within 100 um, as the floorplan check measures after
# placement; a 250 um grid covers the rest. Two
# clusters among the register port's reg_clk flops carry a reg_clk flop on the
# register reset (design review DR-33); the others carry a core_clk flop on the
# reset of the register block's core_clk flops.
set spare_reach 100.0
# The lattices are laid for 90 um, so that a cluster that legalization moves by
# up to 10 um still reaches 100 um: laid for 100 um, 2,477 of 41,138 such cells
# were farther than 100 um after placement, up to 156 um where the clusters at
# the street's mouths had moved out of the street.
set spare_lattice_reach 90.0
set spare_coarse_pitch 250.0
set spare_dense_units {u_regs u_reg_port u_input}
set spare_reg_clusters 2
set spare_reset_units {core_clk u_regs reg_clk u_reg_port}

# The ECO revision is a metal-only change: its patch takes spare cells alone.
set eco_metal_only 1
