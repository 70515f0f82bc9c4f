source [file join [file dirname [info script]] settings.tcl]
set flow_build $::env(FLOW_BUILD)

set_thread_count $thread_count

# the router's own settings, where a hook gives them
if {[info exists ::env(ROUTER_HOOK)]} {
  source $::env(ROUTER_HOOK)
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_view lef $master.lef]
}

# A session that writes one corner's timing view loads that corner alone,
# because with both loaded the fast view took the slow corner's minimum period.
if {[info exists ::env(TIMING_CORNER)]} {
  set cell_libs [dict filter $cell_libs key $::env(TIMING_CORNER)]
}
define_corners {*}[dict keys $cell_libs]
dict for {corner lib} $cell_libs {
  read_liberty -corner $corner $platform_dir/lib/$lib
  foreach master $sram_masters {
    read_liberty -corner $corner [sram_view lib $master[dict get $sram_lib_suffix $corner]]
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design_top
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# a grade's flow-only limit on data transitions, which electrical repair then keeps
proc apply_flow_limits {} {
  global max_transition
  if {$max_transition ne ""} {
    set_max_transition $max_transition [current_design]
  }
}
apply_flow_limits

# The routed block's parasitics from the kit's extraction rules. Where the grade
# gives corner_cap_scale, each corner reads its own copy with the wire capacitance
# scaled in the SPEF's unit, as sign-off scales it at its corners.
proc read_routed_parasitics {spef} {
  global platform_dir corner_cap_scale
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  if {[dict size $corner_cap_scale] == 0} {
    read_spef $spef
    return
  }
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$spef has no capacitance unit of 1 PF to scale"
  }
  dict for {corner scale} $corner_cap_scale {
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    set handle [open $spef.$corner w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $spef.$corner
    puts "parasitics $corner: wire capacitance times $scale"
  }
}
set_dont_use $dont_use_cells

# slow-corner margins for every timed step
set_timing_derate -late [expr {1.0 + $setup_derate}]
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
