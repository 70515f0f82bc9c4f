set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

global_route -congestion_report_file $flow_build/route_congestion.rpt
file copy -force $flow_build/route_congestion.rpt $flow_build/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

repair_antennas sg13g2_antennanp -ratio_margin 30
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# fill before the detailed route, so that the router sees it
filler_placement $fill_cells
global_connect
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $flow_build/route_drc.rpt

# Hold into the SRAM inputs reads worse on extracted wires than on the global
# routes, so one round of repair runs on the extraction and is routed again.
read_routed_parasitics $flow_build/route.spef
report_stage detailed_route

# the fill holds every free site, so it leaves while the repair places its buffers
global_route -start_incremental
remove_fillers
repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $flow_build/route_drc.rpt
read_routed_parasitics $flow_build/route.spef
report_stage route

write_db $flow_build/route.odb
write_def $flow_build/route.def
