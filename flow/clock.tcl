source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Leaves of six sinks leave room for two more flops under the fanout limit of 8.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_router_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the mean clock arrival at the registers, which the
# SDC can only find once the tree stands, so it is read again here.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_limits
set_propagated_clock [all_clocks]
report_clock_latency
report_clock_skew
report_stage cts

# hold into the SRAM inputs needs the margin at the fast corner
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_stage cts_repair
report_clock_skew -hold

write_db $flow_build/cts.odb
write_def $flow_build/cts.def
