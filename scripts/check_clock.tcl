set latency_limit 3.0
set skew_limit 0.6
set limited_clock core_clk
set checked_clocks {core_clk reg_clk}
set macro_clock_pins {A_CLK B_CLK}
# sign-off's corner parasitics: the extracted wire capacitance times these
set wire_cap_scale {slow 1.12 fast 0.88}

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}
proc pass {text} {
  puts "ok   $text"
}
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc give_up {text} {
  miss $text
  puts "$::misses misses"
  exit 1
}

# inputs
foreach name {CLOCK_CORNER CLOCK_DEF CLOCK_SDC} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists $cell_libs $corner]} {
  give_up "corner $corner is none of [dict keys $cell_libs]"
}
if {![dict exists $wire_cap_scale $corner]} {
  give_up "no wire capacitance scale for corner $corner"
}
set cap_scale [dict get $wire_cap_scale $corner]
set libs [list $platform_dir/lib/[dict get $cell_libs $corner]]
foreach master $sram_masters {
  lappend libs [sram_view lib $master[dict get $sram_lib_suffix $corner]]
}
set lefs [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lefs [sram_view lef $master.lef]
}
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SDC) $rcx_rules {*}$libs {*}$lefs] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}

# one corner in this session, so no delay of the other can mix in
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
foreach lib $libs {
  read_liberty $lib
}

# the SDC takes its port budgets from the built tree
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# corner parasitics
# The flow's SPEF comes from the router's own extractor, which gives the clock
# tree about 0.15 ns less insertion delay, so the check extracts afresh with
# the kit's rules and scales the wire capacitance as sign-off does per corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
close [file tempfile corner_spef]
write_spef $corner_spef
puts [format "     parasitics %s: extracted with %s, wire capacitance times %.2f" $corner [file tail $rcx_rules] $cap_scale]
# Parasitics are read after the constraints, because a load set later is timed wrongly until the SPEF is read again.
set spef_status [catch {read_spef $corner_spef} spef_error]
file delete $corner_spef
if {$spef_status} {
  give_up "corner SPEF not read: $spef_error"
}

# sinks: register and macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  set clock_output 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[llength [get_property $output clocks]] > 0} {
      set clock_output 1
    }
  }
  if {!$clock_output} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  incr macros
  set found 0
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      miss "macro clock pin [$inst getName]/$name is not connected"
      continue
    }
    set pin [sta_pin $iterm]
    dict set sinks [get_full_name $pin] $pin
    incr found
  }
  if {$found == 0} {
    miss "macro [$inst getName] has none of $macro_clock_pins"
  }
}
if {$macros == 0} {
  miss "no SRAM macros of $sram_masters in the layout"
}

# clock nets from the source pin through buffers and clock gates
proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [llength [get_property [sta_pin $output] clocks]] > 0} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s*$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}

# arrival of the rising edge at every sink, late analysis
set arrivals {}
set unclocked 0
set mixed 0
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    incr mixed
    continue
  }
  dict set arrivals [lindex $clocks 0] $name [get_property $pin arrival_max_rise]
}
if {$unclocked > 0} {
  miss "$unclocked sinks reached by no clock"
}
if {$mixed > 0} {
  miss "$mixed sinks reached by more than one clock"
}

foreach clock_name $checked_clocks {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    miss "no clock $clock_name in the constraints"
    continue
  }
  if {![get_property $clock is_propagated]} {
    miss "$clock_name is not propagated"
    continue
  }
  if {![dict exists $arrivals $clock_name]} {
    miss "$clock_name reaches no register or macro clock pin"
    continue
  }

  set port [[ord::get_db_block] findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "$clock_name has no source pin in the layout"
    continue
  }
  set nets [tree_nets [$port getNet]]
  set buffers 0
  set bare [dict exists $unannotated [$port getName]]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        incr buffers
        if {[dict exists $unannotated [get_full_name [sta_pin $iterm]]]} {
          incr bare
        }
      }
    }
  }
  if {$buffers == 0} {
    miss "$clock_name has no tree"
  }
  if {$bare > 0} {
    miss "$bare of [llength $nets] $clock_name nets have no parasitics"
  }

  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set sink_count 0
  set total 0.0
  set latest ""
  set earliest ""
  dict for {name arrival} [dict get $arrivals $clock_name] {
    set latency [expr {$arrival - $edge}]
    if {$latest eq "" || $latency > [lindex $latest 1]} {
      set latest [list $name $latency]
    }
    if {$earliest eq "" || $latency < [lindex $earliest 1]} {
      set earliest [list $name $latency]
    }
    set total [expr {$total + $latency}]
    incr sink_count
  }
  set minimum [lindex $earliest 1]
  set maximum [lindex $latest 1]
  set skew [expr {$maximum - $minimum}]
  set sink_macros 0
  foreach name [dict keys [dict get $arrivals $clock_name]] {
    if {[lindex [split $name /] end] in $macro_clock_pins} {
      incr sink_macros
    }
  }
  puts [format "     %s %s: %d sinks (%d macro pins), %d tree nets" $clock_name $corner $sink_count $sink_macros [llength $nets]]
  puts [format "     %s %s: latency min %.3f max %.3f mean %.3f ns, skew %.3f ns" $clock_name $corner \
    $minimum $maximum [expr {$total / $sink_count}] $skew]
  puts [format "     %s %s: earliest %s %.3f ns" $clock_name $corner {*}$earliest]
  puts [format "     %s %s: latest %s %.3f ns" $clock_name $corner {*}$latest]

  if {$clock_name ne $limited_clock} {
    continue
  }
  if {$maximum > $latency_limit} {
    miss [format "%s %s insertion delay %.3f ns, limit %.1f" $clock_name $corner $maximum $latency_limit]
  } else {
    pass [format "%s %s insertion delay %.3f ns, limit %.1f" $clock_name $corner $maximum $latency_limit]
  }
  if {$skew > $skew_limit} {
    miss [format "%s %s skew %.3f ns, limit %.1f" $clock_name $corner $skew $skew_limit]
  } else {
    pass [format "%s %s skew %.3f ns, limit %.1f" $clock_name $corner $skew $skew_limit]
  }
}

puts "$misses misses"
exit [expr {$misses > 0}]
