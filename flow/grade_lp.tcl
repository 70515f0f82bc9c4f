# The low-power revision of the 115 MHz grade (8.695 ns), on top of settings.tcl:
# the same macros, period, outline, pin edges, layers and flow settings, built
# from the low-power sources (Kerry-CE Integration Notes, Low-power revision).
# The clock tree and repair settings that runs R35 and R36 tried on these
# sources saved less than their estimates, or moved the SRAM clock pins late,
# and were taken back; the 115 MHz grade's settings stand.

# The ECO stage buffers the nets that its new cells lengthen, as at 125 MHz:
# the low-power layout leaves the ECO less setup slack at sign-off than the
# 115 MHz layout (design review DR-39).
set eco_repair_design 1
# The first ECO layout of this grade (run R37) missed setup at sign-off by
# 0.026 ns on the ready path, whose last two cells are the ECO's: an a21oi_1
# and an and2_1 driving 21 and 33 fF; the electrical repair found no limit
# broken. The ECO stage therefore also sizes its new cells for setup.
set eco_repair_timing 1
