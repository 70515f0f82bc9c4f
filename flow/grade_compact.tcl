# The compact outline of the 115 MHz grade, on top of settings.tcl: the same RTL,
# macros, period, pin edges and layers, on a smaller core.

# At 65% starting utilization the chain street ends 60.3 to 62.3% dense after
# placement whatever its height, because the placer fills it to its target
# density, and a density cap over it pushed the head write queues out (runs R22
# to R24). At 64% the street ended 58.9% dense but the head bank write data
# missed by 0.68 ns after routing (run R25). The outline gives way to 63%: the 1.0
# rule on the synthesized netlist gives 2243.04 x 1496.88 um (62.9% on the
# snapped core), a die of 2263.20 x 1519.56 um = 3,439,068 um2. The outline stays
# as these numbers, so that a netlist change cannot move it.
set core_utilization 0.63
set core_outline {2243.04 1496.88}

# Design review DR-31: release 1.0's placement held 0.506 mm2 of cells in its
# street (53.8% of 381.25 x 2469.12 um, run R16). The street is sized to hold
# that at 55%, and the channels share the rest of the height.
set street_cell_area 506000.0
set street_density 0.55

# Spare corridor width goes by the cell area that each corridor holds after
# placement: the east corridor the packer and selector, 0.216 mm2 synthesized and
# 0.236 mm2 with the 9.4% that placement added across the block in run R16; the
# west and centre corridors what they held in release 1.0 outside the street
# (0.069 and 0.199 mm2, run R16) and, split evenly between them, the compare logic
# that the shorter channels no longer hold: release 1.0's channels held 0.351 mm2
# at 253.16 um, and channels of 159.6 um (the 64% outline) hold 0.221 mm2 at the
# same density. The 63% outline's channels are 166.9 um and would leave 0.120 mm2;
# the weights stay as the closing run R26 had them.
set corridor_logic {west 134000.0 centre 264000.0 east 236000.0}

# The routed block's repair reads each corner's wire capacitance as sign-off
# does, the ports' buffers are kept out of later repair, and the ECO stage
# buffers the nets that its new cells lengthen, as in the 125 MHz grade (runs
# R17 to R19). The 125 MHz grade's 0.8 ns transition limit is left out, since its
# buffers took the street to 60.7% at 64% (run R25).
set corner_cap_scale {slow 1.12 fast 0.88}
set keep_port_buffers 1
set eco_repair_design 1

# The first compact ECO joined a new and2 1.5 mm away to a nor2_1 in the input
# stream's logic, whose net came out at 178 fF and 2.26 ns after routing, and
# missed setup by 1.147 ns (run R26). Liberty's 2.5 ns let repair pass it, so the
# ECO's repair holds the touched nets to the 125 MHz grade's 0.8 ns.
set eco_max_transition 0.8
