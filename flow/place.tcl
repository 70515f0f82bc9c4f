source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# every switching port gets its own buffer
buffer_ports -inputs -outputs
# where the grade keeps them, timing repair may not take them out again
if {$keep_port_buffers} {
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers kept out of repair: $kept"
}

# electrical repair builds the scan_en tree too, but skips a net under case
# analysis, so the functional constraint on scan_en is lifted around it
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_stage repair_design

repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
global_connect
check_placement
estimate_parasitics -placement
report_stage place
report_design_area

write_db $flow_build/place.odb
write_def $flow_build/place.def
