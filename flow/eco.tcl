set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]
global_route -start_incremental

# start cells, as placed and routed
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells $inst
}
set start_count [llength $start_cells]
set eco_dir $::env(ECO_BUILD)

# edits of the changed netlist
set new_cells {}
set clock_pins {}

proc driver_net {kind args} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [port_side_net [lindex $args 0]]
  }
  lassign $args inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  return [pin_net $inst $pin_name "eco_[string map {\\ "" . _ \[ _ \] _ $ _} $inst_name]_$pin_name"]
}

# nets whose wires are routed again
set touched {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}

# the block refuses a name it has, so a clash stops the stage here
proc eco_cell {name master} {
  global new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: no new cell $name of $master made; the block has a cell of that name"
  }
  lappend new_cells $inst
}

# a clock pin joins a leaf of the tree once the cell is placed
proc eco_input {inst_name pin_name kind args} {
  global clock_pins
  if {$kind eq "port" && [lindex $args 0] in {core_clk reg_clk}} {
    lappend clock_pins [list $inst_name $pin_name [lindex $args 0]]
    return
  }
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  $iterm connect [driver_net $kind {*}$args]
  touch [$iterm getNet]
}

proc eco_move {inst_name pin_name kind args} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [driver_net $kind {*}$args]
  touch [$iterm getNet]
  touch $old
  lappend ::left_nets [$old getName]
  dict lappend ::moved_to [$old getName] [[$iterm getNet] getName]
}

# cells that the changed netlist no longer has; their loads move below
set removed_cells {}
proc eco_removed {name master} {
  lappend ::removed_cells $name
}

# new cells and their inputs come first, because a move can leave a start
# cell's output unread only until a new cell takes it
set left_nets {}
set moved_to [dict create]
set edits [open $eco_dir/edits.tcl]
set lines [split [read $edits] "\n"]
close $edits
foreach kind {eco_removed eco_cell eco_input eco_move} {
  foreach line $lines {
    if {[lindex $line 0] eq $kind} {
      {*}$line
    }
  }
}
foreach name $left_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unread_net $net
  }
}
# Timing repair in the layout can add cells of its own (an inverter pair, say)
# that read a removed cell's output beside the loads that the edits moved off
# it. Where every moved load of that net went to one driver, those readers
# follow them, and the removed cells are then left unread.
foreach name $removed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || ![dict exists $moved_to [$net getName]]} {
      continue
    }
    set targets [lsort -unique [dict get $moved_to [$net getName]]]
    if {[llength $targets] != 1} {
      continue
    }
    set target [$block findNet [lindex $targets 0]]
    foreach load [$net getITerms] {
      set reader [$load getInst]
      if {[$load isInputSignal] && [$reader getName] ni $removed_cells} {
        puts "eco: [$reader getName] [[$load getMTerm] getName] follows the moved loads of [$net getName] to [$target getName]"
        $load disconnect
        $load connect $target
        touch $target
      }
    }
    remove_unread_net $net
    break
  }
}
foreach name $removed_cells {
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name leaves the changed netlist, but the routed block still reads it"
  }
}
puts "eco: [llength $removed_cells] cells of the start netlist left with their loads"

# New flops become scan twins like every other flop; the start cells are
# all twins already, so only new flops are swapped. The enable waits for the
# scan chain, so that the scan_en port does not pull a flop's start place.
set new_names [lmap inst $new_cells {$inst getName}]
swap_scan_flops
set new_cells [lmap name $new_names {$block findInst $name}]
foreach inst $new_cells {
  if {[$inst findITerm SCE] ne "NULL"} {
    [$inst findITerm SCE] disconnect
  }
}

# each new cell starts at the centre of the start cells it connects to
proc start_neighbours {inst} {
  global start_cells
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [lsearch -exact $start_cells $neighbour] >= 0} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

# A new cell that connects only to new cells waits in the first pass for
# those, and takes its place from them in the second.
foreach pass {1 2} {
  foreach inst $new_cells {
    set points [start_neighbours $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [lsearch -exact $new_cells [$other getInst]] >= 0 && [[$other getInst] isPlaced]} {
          lappend points [[$other getInst] getLocation]
        }
      }
    }
    if {[llength $points] == 0} {
      if {$pass == 1} {
        continue
      }
      error "eco: [$inst getName] connects to no placed cell"
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

# Start cells are locked while the new ones are legalized, so that only new
# cells move. Fill leaves first, because it holds every free site.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    lappend start_cells $inst
  }
}
proc legalize_new_cells {start_cells} {
  set locked {}
  foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells $start_cells

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the clock port behind buffers alone, so that a gated leaf is never taken
proc buffered_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# New flops join the nearest leaf of their clock that has room under the
# fanout limit of 8, and the scan chain of the nearest flop on that clock.
foreach clock_pin $clock_pins {
  lassign $clock_pin inst_name pin_name clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set chosen NULL
  set best 0
  foreach other $start_cells {
    set other_master [[$other getMaster] getName]
    if {$other_master ni [dict values $scan_twins]} {
      continue
    }
    set leaf [[$other findITerm CLK] getNet]
    if {[sink_count $leaf] >= 8 || [string match $sync_first_stage [string map {\\ ""} [$other getName]]]} {
      continue
    }
    if {[buffered_port $leaf] ne $clock} {
      continue
    }
    set length [distance $inst $other]
    if {$chosen eq "NULL" || $length < $best} {
      set chosen $other
      set best $length
    }
  }
  if {$chosen eq "NULL"} {
    error "eco: no clock leaf with room for [$inst getName]"
  }
  $iterm connect [[$chosen findITerm CLK] getNet]
  touch [$iterm getNet]
  if {[$inst findITerm SCD] ne "NULL"} {
    set previous [[$chosen findITerm SCD] getNet]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect [[$chosen findITerm SCE] getNet]
    [$chosen findITerm SCD] disconnect
    [$chosen findITerm SCD] connect [output_net $inst]
    touch $previous
    touch [[$inst findITerm SCE] getNet]
    touch [output_net $inst]
  }
  puts "eco: [$inst getName] joins the leaf and scan chain of [$chosen getName], [format %.1f [expr {$best / double($dbu)}]] um away"
}

global_connect
foreach inst $new_cells {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {format %.2f [expr {$value / double($dbu)}]}]"
}

estimate_parasitics -placement
report_stage eco_placed

# Where the grade asks for it, electrical repair buffers the nets that the new
# cells lengthen, and setup repair then sizes the new cells and buffers the
# touched nets on the paths that they slow. The start cells and every net that
# the ECO did not touch are kept from repair, so that it only changes new cells
# and adds buffers on touched nets; the buffers are legalized with the start
# cells locked, and their nets are routed again.
if {$eco_repair_timing && !$eco_repair_design} {
  error "eco: eco_repair_timing sizes within the net repair, which eco_repair_design turns on"
}
if {$eco_repair_design} {
  set held {}
  foreach inst $start_cells {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getName] ni $touched && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  if {$eco_max_transition ne ""} {
    set_max_transition $eco_max_transition [current_design]
  }
  repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
  if {$eco_repair_timing} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
    report_stage eco_timing_repaired
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend buffers $inst
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          touch [$iterm getNet]
        }
      }
    }
  }
  legalize_new_cells $start_cells
  foreach inst $buffers {
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {format %.2f [expr {$value / double($dbu)}]}] (repair)"
  }
  puts "eco: [expr {$eco_repair_timing ? {electrical and setup} : {electrical}}] repair added [llength $buffers] cells"
  if {$eco_repair_timing} {
    foreach inst $new_cells {
      if {[dict exists $known [$inst getName]]} {
        puts "eco: [$inst getName] is [[$inst getMaster] getName] after setup repair"
      }
    }
  }
  estimate_parasitics -placement
  report_stage eco_repaired
}

filler_placement $fill_cells
global_connect
check_placement

# the touched nets lose their wires and are routed again
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt

set final_dir $eco_dir/final
file mkdir $final_dir
global_connect
check_placement
write_db $eco_dir/finish.odb
write_def $final_dir/$design_top.def
write_verilog $final_dir/$design_top.v

read_routed_parasitics $final_dir/$design_top.spef
report_stage eco
report_clock_skew
puts "eco: $start_count cells before, [llength [$block getInsts]] after"
