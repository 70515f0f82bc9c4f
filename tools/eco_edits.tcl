# The netlist update runs on the frozen synthesized netlist, not on the routed
# one, whose scan flops, clock tree and repair buffers it would remove. Its
# edits are written as calls that flow/eco.tcl replays on the routed database.

source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]

proc pin_name {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# the driver of every input pin, as instance and pin or as a port
proc source_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list pin {*}[pin_name $other]]
    }
  }
  return {}
}

proc input_sources {} {
  set sources [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set sources [pin_name $iterm] [source_of $iterm]
      }
    }
  }
  return $sources
}

set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}
set before [input_sources]

update_netlist $::env(ECO_NETLIST)

set after [input_sources]
set edits {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kept $name]} {
    lappend added $name
    lappend edits [list eco_cell $name [[$inst getMaster] getName]]
  } elseif {[dict get $kept $name] ne [[$inst getMaster] getName]} {
    error "eco: $name changes from [dict get $kept $name] to [[$inst getMaster] getName]"
  }
}
# A cell that the update removes loses every load by the moves below; the ECO
# stage removes a cell whose output is left unread, and then checks that each
# cell listed here is gone from the routed block.
set removed {}
dict for {name master} $kept {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
    lappend edits [list eco_removed $name $master]
  }
}

# Timing repair in the layout resizes, buffers and restructures logic, and can
# invert a net while its driver keeps its name. scripts/eco_trust.py lists the
# cells whose outputs the routed netlist still carries, and the cells kept
# whole. Any other driver is rebuilt from the synthesized netlist.
proc plain {name} {
  return [string map {\\ ""} $name]
}

set same_output [dict create]
set whole [dict create]
set listing [open $::env(ECO_TRUST)]
foreach line [split [read $listing] "\n"] {
  switch [lindex $line 0] {
    output {dict set same_output [lindex $line 1] [lindex $line 2] 1}
    whole {dict set whole [lindex $line 1] 1}
  }
}
close $listing

# registers and macros keep their names and outputs in the layout
proc is_source {inst_name} {
  global kept
  return [regexp {^(sg13g2_s?dfr|sg13g2_dll|RM_)} [dict get $kept $inst_name]]
}

# cells whose function the update changes where the layout did not keep them whole
set changed [dict create]

proc trusted {inst_name pin_name} {
  global same_output changed
  if {[dict exists $changed $inst_name]} {
    return 0
  }
  return [expr {[is_source $inst_name] || [dict exists $same_output [plain $inst_name] $pin_name]}]
}

set copies [dict create]

proc routed_source {source} {
  global copies added edits
  lassign $source kind inst_name pin_name
  if {$kind ne "pin" || $inst_name in $added || [trusted $inst_name $pin_name]} {
    return $source
  }
  if {![dict exists $copies $inst_name]} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set copy "eco_copy[string map {\\ "" . _ \[ _ \] _ $ _} $inst_name]"
    dict set copies $inst_name $copy
    lappend edits [list eco_cell $copy [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend edits [list eco_input $copy [[$iterm getMTerm] getName] {*}[routed_source [source_of $iterm]]]
      }
    }
  }
  return [list pin [dict get $copies $inst_name] $pin_name]
}

# A kept cell that takes a new input where the layout did not keep it whole
# computes something new, while the layout's own logic for it stays for its other
# readers. Such a cell and every cell after it are copied from the changed netlist,
# up to the registers, macros and cells kept whole that read them, whose inputs
# move to the copies.
set forward_moves {}
set forward_limit 100

proc mark_changed {inst_name} {
  global changed added whole forward_moves forward_limit
  if {[dict exists $changed $inst_name]} {
    return
  }
  if {[dict size $changed] >= $forward_limit} {
    error "eco: more than $forward_limit cells after a changed input would be rebuilt"
  }
  dict set changed $inst_name 1
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_name [[$load getInst] getName]
      if {![$load isInputSignal] || $load_name in $added} {
        continue
      }
      if {[is_source $load_name] || [dict exists $whole [plain $load_name]]} {
        lappend forward_moves [list $load_name [[$load getMTerm] getName] $inst_name [[$iterm getMTerm] getName]]
      } else {
        mark_changed $load_name
      }
    }
  }
}

proc new_input {pin source} {
  global before
  return [expr {![dict exists $before $pin] || [dict get $before $pin] ne $source}]
}

dict for {pin source} $after {
  lassign $pin inst_name pin_name
  if {$inst_name ni $added && [new_input $pin $source] && ![is_source $inst_name] \
      && ![dict exists $whole [plain $inst_name]]} {
    mark_changed $inst_name
  }
}

# inputs of new cells, then inputs of kept cells that take another driver
set moved {}
dict for {pin source} $after {
  lassign $pin inst_name pin_name
  if {$inst_name in $added} {
    lappend edits [list eco_input $inst_name $pin_name {*}[routed_source $source]]
  } elseif {[new_input $pin $source] && ![dict exists $changed $inst_name]} {
    lappend edits [list eco_move $inst_name $pin_name {*}[routed_source $source]]
    lappend moved $pin
  }
}
foreach move $forward_moves {
  lassign $move inst_name pin_name from_name from_pin
  if {[list $inst_name $pin_name] ni $moved} {
    lappend edits [list eco_move $inst_name $pin_name {*}[routed_source [list pin $from_name $from_pin]]]
    lappend moved [list $inst_name $pin_name]
  }
}

set out [open $::env(ECO_EDITS) w]
puts $out "# written by tools/eco_edits.tcl from $::env(NETLIST) and $::env(ECO_NETLIST)"
foreach edit $edits {
  puts $out $edit
}
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $changed] changed where the layout rebuilt them, [dict size $copies] rebuilt for the routed netlist"
