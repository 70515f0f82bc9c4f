# Closure settings of the 125 MHz grade (8.0 ns), on top of settings.tcl.
# The 115 MHz grade keeps release 1.0's settings, so that its layouts stay as signed off.

# The three setup misses of the 1.0 flow at 8.0 ns (run R17) ended in weak gates
# driving 100 to 150 fF of wire across the street with 1.4 to 1.8 ns transitions;
# Liberty allows 2.5 ns. Electrical repair holds data transitions to 0.8 ns here.
set max_transition 0.8

# Timing repair took the core reset port's buffer out again in run R17, which
# sign-off's electrical check fails; the ports' buffers are kept.
set keep_port_buffers 1

# The routed block's repair reads each corner's wire capacitance as sign-off does
# (1.12 slow, 0.88 fast), where the flow read 0.45 ns more slack than sign-off in R17.
set corner_cap_scale {slow 1.12 fast 0.88}

# The ECO's new cells lengthened a nor2_1's net in the input stream's logic to
# 168 fF (2.1 ns transition) in the first ECO of this grade (run R18); the ECO
# stage buffers such nets, with the start cells kept as they are.
set eco_repair_design 1
