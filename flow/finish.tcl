set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_propagated_clock [all_clocks]
set final_dir $flow_build/final
file mkdir $final_dir

global_connect
check_placement
write_db $flow_build/finish.odb
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v

read_routed_parasitics $final_dir/$design_top.spef
report_stage finish
report_clock_skew
report_clock_latency
