source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set libs [list $platform_dir/lib/[dict get $cell_libs $corner]]
foreach master $sram_masters {
  lappend libs [sram_view lib $master[dict get $sram_lib_suffix $corner]]
}
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) {*}$libs] {
  if {![file readable $file]} {
    puts "Error: missing $file"
    exit 1
  }
}

# the hand-off netlist, parasitics and constraints, with the kit's Liberty alone
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design_top
read_sdc -echo $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# recovery, removal and clock gating checks count as setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc worst {side args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [expr {1e9 * [$path slack]}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.6f $slack]
}

# nets without wires and without loads, such as unused SRAM outputs, carry no parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr bare
  }
}
puts "$mode $corner: unannotated loaded nets $bare"
puts [format "%s %s: setup wns %.6f ns, hold wns %.6f ns" $mode $corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts "$mode $corner: output setup wns [worst max -to [all_outputs]] ns, output hold wns [worst min -to [all_outputs]] ns"
puts "$mode $corner: input setup wns [worst max -from [all_inputs -no_clocks]] ns, input hold wns [worst min -from [all_inputs -no_clocks]] ns"

report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
