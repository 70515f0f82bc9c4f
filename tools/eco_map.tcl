# The metal-only ECO's new logic, written by scripts/eco_patch.py as a module of
# Liberty functions, mapped by synthesis onto the grade's spare types alone.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1
read_liberty [lindex $::env(SLOW_LIBS) 0]
set_dont_use *
unset_dont_use [dict keys $spare_cluster]
# an output that equals an input is wired, not buffered
set_port_buffer -none
read_rtl -top eco_patch $::env(ECO_PATCH_RTL)
link_design eco_patch
synthesize -goal area
report_cell_usage -flat
write_netlist -flat $::env(ECO_PATCH_NETLIST)
