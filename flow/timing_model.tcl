set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set corner $::env(TIMING_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set handoff_name $::env(HANDOFF_NAME)
file mkdir $handoff_dir

# the corner's own parasitics, as shipped beside the view
set_propagated_clock [all_clocks]
read_spef $handoff_dir/${handoff_name}_$corner.spef
report_stage $corner

write_timing_model -library_name ${handoff_name}_$corner $handoff_dir/${handoff_name}_$corner.lib
