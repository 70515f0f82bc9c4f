source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage global_place

# spare clusters, where the grade gives them, join the scan chains below
if {[dict size $spare_cluster] > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  place_spare_clusters
}

stitch_scan_chains

write_db $flow_build/global_place.odb
write_def $flow_build/global_place.def
