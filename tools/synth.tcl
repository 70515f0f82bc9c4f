set_thread_count 4

read_liberty $::env(SLOW_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library $::env(MACRO_LEFS)

# latches have no scan twin, and the clock gate without test enable is never wanted
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dl*}

# registers keep their names and polarity so that the rtl check and eqcheck pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SDC_FILE)

# instantiated clock gates stay, the always-enabled ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage -flat
write_netlist -flat $::env(SYNTH_NETLIST)

set logic 0
set logic_area 0.0
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master] || [regexp {^sg13g2_(buf|tie)} $master]} {
    continue
  }
  incr logic
  set logic_area [expr {$logic_area + [get_property [get_lib_cells */$master] area]}]
  if {[regexp {^sg13g2_s?df} $master]} {
    incr flops
  }
}
puts [format "logic cells without buffers and ties: %d, %.0f um2, %d flops" $logic $logic_area $flops]
