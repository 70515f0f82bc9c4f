# Every module is kept and built within its own borders. With -across the
# units were optimized together as in the flat run, but about 8,300 cells were
# then left in the top module and no longer counted to any unit.
set_keep_hierarchy -all
source [file join [file dirname [info script]] synth.tcl]

report_cell_usage
write_netlist $::env(UNIT_NETLIST)
