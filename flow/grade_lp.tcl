# The low-power revision of the 115 MHz grade (8.695 ns), on top of settings.tcl:
# the same macros, period, outline, pin edges and layers, built from the
# low-power sources (Kerry-CE Integration Notes, Low-power revision).

# The ECO stage buffers the nets that its new cells lengthen, as at 125 MHz:
# the layout's recovery leaves less setup slack to the ECO than the 115 MHz
# grade's layout does (design review DR-39).
set eco_repair_design 1
