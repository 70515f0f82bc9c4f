set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set handoff_name $::env(HANDOFF_NAME)
file mkdir $handoff_dir

# abstract with pins on their layers and every used layer blocked
write_abstract_lef -bloat_occupied_layers $handoff_dir/$handoff_name.lef

# netlist without fill cells
write_verilog -remove_cells $fill_cells $handoff_dir/$handoff_name.v
