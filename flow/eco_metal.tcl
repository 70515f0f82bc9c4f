# The metal-only ECO stage, for a grade whose base layout holds spare clusters
# (flow/spares.tcl). Each new cell of the patch, already mapped onto the spare
# types, takes a free spare of its type chosen by distance to its fan-in and
# fan-out; a new register takes a free spare flop only of its clock root and
# reset net. The spares' tie connections give way to the patch's nets, and the
# touched nets are routed again. No cell is placed, moved, resized or removed,
# and the fill stays. Antenna violations are cured by the router's metal bridges
# alone, then by wiring the nearest free spare diode to the net.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]
global_route -start_incremental

set eco_dir $::env(ECO_BUILD)
set start_count [llength [$block getInsts]]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
report_stage eco_start

proc um_point {point} {
  return [lmap value $point {format %.2f [spare_um $value]}]
}

# the spares, by cluster and type, and whether each is still free
set regions [spare_regions]
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getInst] findITerm SCD] ne "NULL" && $pin ne "D"} {
        continue
      }
      if {![string match spare_*_tie_* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} {
      return 0
    }
  }
  return 1
}
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![string match *_tielo_* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
proc spare_region {inst} {
  global regions
  return [spare_region_of $regions {*}[$inst getLocation]]
}
proc free_by_region {} {
  global spares
  set counts [dict create]
  dict for {master insts} $spares {
    foreach inst $insts {
      if {[spare_free $inst]} {
        dict incr counts "[spare_region $inst] [string map {sg13g2_ ""} $master]"
      }
    }
  }
  return $counts
}
set free_before [free_by_region]

# the edits of the patch, already on spare types
set edits [open $::env(ECO_EDITS)]
set lines {}
foreach line [split [read $edits] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend lines $line
  }
}
close $edits
set new_master [dict create]
set new_inputs [dict create]
set moves {}
foreach line $lines {
  switch [lindex $line 0] {
    eco_cell {dict set new_master [lindex $line 1] [lindex $line 2]}
    eco_input {dict set new_inputs [lindex $line 1] [lindex $line 2] [lrange $line 3 end]}
    eco_move {lappend moves [lrange $line 1 end]}
    eco_removed {puts "eco: [lindex $line 1] leaves the patched netlist; a metal-only change keeps it, unread"}
    default {error "eco: unknown edit $line"}
  }
}

# the driver of a net behind buffers and inverter pairs: a port or a cell pin
proc net_root {net} {
  set parity 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $parity]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName] $parity]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      if {$kind eq "inv"} {
        set parity [expr {1 - $parity}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    return [list pin [[$driver getInst] getName] [[$driver getMTerm] getName] $parity]
  }
  error "eco: no root for a net within 64 stages"
}

# a source of the edits on the routed block; new cells' names go through their spares
set chosen [dict create]
proc source_root {source} {
  global chosen
  lassign $source kind name pin
  if {$kind eq "port"} {
    return [list port $name 0]
  }
  if {[dict exists $chosen $name]} {
    set name [[dict get $chosen $name] getName]
  }
  return [list pin $name $pin 0]
}
proc source_net {source} {
  global chosen
  set block [ord::get_db_block]
  lassign $source kind name pin
  if {$kind eq "port"} {
    return [port_side_net $name]
  }
  if {[dict exists $chosen $name]} {
    set inst [dict get $chosen $name]
  } else {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return [pin_net $inst $pin "eco_[string map {\\ "" . _ \[ _ \] _ $ _} [$inst getName]]_$pin"]
}

# where a source or a load sits, once it is known
proc source_point {source} {
  global chosen new_master
  lassign $source kind name pin
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    foreach iterm [[port_side_net $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [spare_cell_centre [$iterm getInst]]
      }
    }
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[dict exists $chosen $name]} {
    return [spare_cell_centre [dict get $chosen $name]]
  }
  if {[dict exists $new_master $name]} {
    return {}
  }
  return [spare_cell_centre [$block findInst $name]]
}

# A connection to a kept cell weighs by the slack at that cell's pin before the
# change: 1 at 2 ns or more, up to 10 at no slack, so that new gates on a path
# that is already short of time sit beside its kept cells; connections to ports
# and among new cells weigh 1.
proc pin_weight {inst_name pin} {
  global new_master
  if {[dict exists $new_master $inst_name]} {
    return 1.0
  }
  if {[catch {get_property [get_pins "$inst_name/$pin"] slack_max} slack] || ![string is double -strict $slack]} {
    error "eco: no slack at $inst_name/$pin"
  }
  return [expr {1.0 + 9.0 * min(1.0, max(0.0, (2.0 - $slack) / 2.0))}]
}

# the known places that a new cell connects to, each with its weight: its
# sources and its loads
proc anchors {name} {
  global new_inputs moves
  set points {}
  set clocked {CLK RESET_B SCD SCE}
  if {[dict exists $new_inputs $name]} {
    dict for {pin source} [dict get $new_inputs $name] {
      if {$pin in $clocked} {
        continue
      }
      set point [source_point $source]
      if {$point ne {}} {
        lassign $source kind source_name source_pin
        lappend point [expr {$kind eq "pin" ? [pin_weight $source_name $source_pin] : 1.0}]
        lappend points $point
      }
    }
  }
  dict for {other inputs} $new_inputs {
    dict for {pin source} $inputs {
      if {[lindex $source 1] eq $name && $pin ni $clocked} {
        set point [source_point [list pin $other]]
        if {$point ne {}} {
          lappend points [concat $point 1.0]
        }
      }
    }
  }
  foreach move $moves {
    lassign $move load_name load_pin kind source_name
    if {$source_name eq $name} {
      lappend points [concat [source_point [list pin $load_name]] [pin_weight $load_name $load_pin]]
    }
  }
  return $points
}

# The spare type of a new cell: its own master, or for a register the scan
# twin of its master, since every flop of the layout is a scan flop.
proc spare_type {master} {
  global scan_twins
  if {[dict exists $scan_twins $master]} {
    return [dict get $scan_twins $master]
  }
  return $master
}

# A spare flop serves a new register only on the register's clock root and reset
# net, behind buffers alone; ECO_UNCHECKED_FLOP_CLOCK, for the check's own test,
# offers the flops of that clock root instead, unfiltered.
proc flop_fits {spare name} {
  global new_inputs
  set inputs [dict get $new_inputs $name]
  foreach pin {CLK RESET_B} {
    if {![dict exists $inputs $pin]} {
      error "eco: new register $name has no $pin source"
    }
    set want [source_root [dict get $inputs $pin]]
    set have [net_root [[$spare findITerm $pin] getNet]]
    if {$want ne $have} {
      return "$pin root $have, register's $want"
    }
  }
  return ""
}

proc candidates {name} {
  global new_master spares
  set type [spare_type [dict get $new_master $name]]
  if {![dict exists $spares $type]} {
    error "eco: $name is a [dict get $new_master $name], and no cluster holds a $type"
  }
  set free {}
  foreach inst [dict get $spares $type] {
    if {![spare_free $inst]} {
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[info exists ::env(ECO_UNCHECKED_FLOP_CLOCK)]} {
        if {[lindex [net_root [[$inst findITerm CLK] getNet]] 1] ne $::env(ECO_UNCHECKED_FLOP_CLOCK)} {
          continue
        }
      } elseif {[flop_fits $inst $name] ne ""} {
        continue
      }
    }
    lappend free $inst
  }
  return $free
}

# The free spare of a cell's type nearest to the given points: the least sum
# of distances, and of those the least longest one, so that a cell between two
# far neighbours sits halfway rather than anywhere on the way.
proc best_spare {name points} {
  global taken
  set pick NULL
  set pick_cost 0
  set pick_longest 0
  foreach inst [candidates $name] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [spare_cell_centre $inst] x y
    set cost 0
    set longest 0
    foreach point $points {
      lassign $point px py weight
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      set cost [expr {$cost + $weight * $distance}]
      set longest [expr {max($longest, $distance)}]
    }
    if {$pick eq "NULL" || $cost < $pick_cost || ($cost == $pick_cost && $longest < $pick_longest)} {
      set pick $inst
      set pick_cost $cost
      set pick_longest $longest
    }
  }
  return [list $pick $pick_longest]
}

# Cells are placed on spares one at a time, the one with most known neighbours first.
set taken [dict create]
set order {}
while {[dict size $chosen] < [dict size $new_master]} {
  set best ""
  set best_points {}
  foreach name [lsort [dict keys $new_master]] {
    if {[dict exists $chosen $name]} {
      continue
    }
    set points [anchors $name]
    if {$best eq "" || [llength $points] > [llength $best_points]} {
      set best $name
      set best_points $points
    }
  }
  if {[llength $best_points] == 0} {
    error "eco: $best connects to no placed cell"
  }
  lassign [best_spare $best $best_points] pick pick_cost
  if {$pick eq "NULL"} {
    error "eco: no free spare [spare_type [dict get $new_master $best]] for $best"
  }
  dict set chosen $best $pick
  dict set taken [$pick getName] 1
  lappend order $best
  puts [format "eco: %s (%s) takes %s at %s in the %s, longest wire %.1f um of %d neighbours" $best \
    [dict get $new_master $best] [$pick getName] [um_point [spare_cell_centre $pick]] [spare_region $pick] \
    [spare_um $pick_cost] [llength $best_points]]
}

# With every cell placed, each takes again the free spare nearest to all its
# neighbours, until no choice changes: the first choices knew only some of them.
for {set pass 1} {$pass <= 8} {incr pass} {
  set changed 0
  foreach name $order {
    set old [dict get $chosen $name]
    dict unset taken [$old getName]
    set points [anchors $name]
    lassign [best_spare $name $points] pick cost
    dict set chosen $name $pick
    dict set taken [$pick getName] 1
    if {$pick ne $old} {
      incr changed
      puts [format "eco: pass %d: %s takes %s at %s in the %s, longest wire %.1f um of %d neighbours" $pass $name \
        [$pick getName] [um_point [spare_cell_centre $pick]] [spare_region $pick] [spare_um $cost] [llength $points]]
    }
  }
  if {$changed == 0} {
    break
  }
}
if {$changed > 0} {
  puts "eco: choices still changed in the last pass"
}

# the check before routing: every register's spare flop on its clock root and reset net
set misfits 0
dict for {name inst} $chosen {
  if {[$inst findITerm SCD] ne "NULL"} {
    set reason [flop_fits $inst $name]
    if {$reason ne ""} {
      puts "eco: MISS $name on [$inst getName]: $reason"
      incr misfits
    } else {
      puts "eco: $name on [$inst getName]: clock and reset roots as the register's"
    }
  }
}
if {$misfits > 0} {
  error "eco: $misfits new registers on a spare flop of another clock root or reset net"
}

# nets whose wires are routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getName] ni $touched} {
    lappend touched [$net getName]
  }
}

# The patch's nets replace the spares' ties; clock, reset and scan pins of a
# spare flop stay as the tree and the chains have them. Spares and tie nets
# were kept from repair in the base revision, and are freed to be wired.
proc free_net {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
dict for {name inst} $chosen {
  $inst setDoNotTouch 0
}
dict for {name inputs} $new_inputs {
  set inst [dict get $chosen $name]
  dict for {pin source} $inputs {
    if {[$inst findITerm SCD] ne "NULL" && $pin in {CLK RESET_B}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    free_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $source]
    touch [$iterm getNet]
  }
}
foreach move $moves {
  lassign $move load_name load_pin kind
  set iterm [[$block findInst $load_name] findITerm $load_pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net [lrange $move 2 end]]
  touch $old
  touch [$iterm getNet]
}
global_connect

estimate_parasitics -placement
report_stage eco_connected

proc route_touched {} {
  global touched
  set block [ord::get_db_block]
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
  return $rerouted
}
# The router lifts long wires into bridges on a higher layer against antenna
# violations (-bridge_antennas, which adds no cells; without it the router
# would place diode cells of its own), and a driver's diffusion protects the
# gates of its net. The diode repair's own test (ECO_ANTENNA_TEST) therefore
# makes a violation on purpose: a new net without a driver joins the first
# inputs of the two free spare nand2 gates farthest apart east to west, and is
# routed with the patch, with no antenna cure by the router (-skip_antennas).
# Both gates then break the antenna rules, and the spare diodes below must mend
# them. The net stays undriven, so the test's layout is a scratch layout and
# never a level's.
if {[info exists ::env(ECO_ANTENNA_TEST)]} {
  set eco_route_options {-skip_antennas}
  set free_nands {}
  foreach inst [dict get $spares sg13g2_nand2_1] {
    if {[spare_free $inst]} {
      lappend free_nands [list [lindex [spare_cell_centre $inst] 0] $inst]
    }
  }
  if {[llength $free_nands] < 2} {
    error "eco: antenna test: fewer than two free spare nand2"
  }
  set free_nands [lsort -integer -index 0 $free_nands]
  set test_net [odb::dbNet_create $block eco_antenna_test]
  foreach item [list [lindex $free_nands 0] [lindex $free_nands end]] {
    set inst [lindex $item 1]
    set iterm [$inst findITerm A]
    touch [$iterm getNet]
    free_net [$iterm getNet]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $test_net
  }
  touch $test_net
  puts [format "eco: antenna test: routed without the router's antenna cure; net eco_antenna_test without a driver joins %s and %s, %.1f um apart" \
    [[lindex $free_nands 0 1] getName] [[lindex $free_nands end 1] getName] \
    [spare_um [expr {[lindex $free_nands end 0] - [lindex $free_nands 0 0]}]]]
} else {
  set eco_route_options {-bridge_antennas}
}
puts "eco: [route_touched] nets routed again"
global_route -end_incremental
detailed_route {*}$eco_route_options -output_drc $eco_dir/eco_drc.rpt

# Antenna violations left by the bridges: the nearest free spare diode joins the
# net, and the net is routed again, for up to three rounds; a violation that a
# fourth check still finds stops the stage.
# The report lists a net as 'Net: NAME' with its pins and layers below; a net
# whose lines say VIOLATED is in violation, and where no line says so, the
# report holds the violating nets alone.
proc antenna_nets {report} {
  set listed {}
  set violated {}
  set net ""
  set count [check_antennas -report_file $report]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> net]} {
      lappend listed $net
    } elseif {$net ne "" && [string match -nocase *violated* $line]} {
      lappend violated $net
    }
  }
  close $handle
  if {$count == 0} {
    return {}
  }
  if {[llength $violated] == 0} {
    set violated $listed
  }
  if {[llength $violated] == 0} {
    error "eco: $count antenna violations, but no net read from $report"
  }
  return [lsort -unique $violated]
}
set diodes_used {}
for {set round 1} {$round <= 4} {incr round} {
  set nets [antenna_nets $eco_dir/antenna_$round.rpt]
  puts "eco: antenna round $round: [llength $nets] nets in violation: $nets"
  if {[llength $nets] == 0} {
    break
  }
  if {$round == 4} {
    error "eco: [llength $nets] nets still break the antenna rules after three rounds of diodes"
  }
  set touched {}
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    # the gate farthest from the diodes that the net already has
    set gate NULL
    set gate_gap -1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $spare_diode} {
        continue
      }
      lassign [spare_cell_centre [$iterm getInst]] gx gy
      set gap 1e18
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $spare_diode} {
          lassign [spare_cell_centre [$other getInst]] x y
          set gap [expr {min($gap, abs($x - $gx) + abs($y - $gy))}]
        }
      }
      if {$gap > $gate_gap} {
        set gate $iterm
        set gate_gap $gap
      }
    }
    if {$gate eq "NULL"} {
      error "eco: net $name breaks the antenna rules but has no gate"
    }
    set best NULL
    set best_distance 0
    lassign [spare_cell_centre [$gate getInst]] gx gy
    foreach inst [dict get $spares $spare_diode] {
      if {[[$inst findITerm A] getNet] ne "NULL"} {
        continue
      }
      lassign [spare_cell_centre $inst] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "eco: no free spare diode for net $name"
    }
    $best setDoNotTouch 0
    [$best findITerm A] connect $net
    lappend diodes_used [list [$best getName] $name [spare_um $best_distance]]
    puts [format "eco: diode %s joins net %s, %.1f um from its gate [[$gate getInst] getName]" [$best getName] $name [spare_um $best_distance]]
    touch $net
  }
  route_touched
  global_route -end_incremental
  detailed_route {*}$eco_route_options -output_drc $eco_dir/eco_drc.rpt
}

# the disturbance: no cell added, removed or resized
if {[llength [$block getInsts]] != $start_count} {
  error "eco: $start_count cells before, [llength [$block getInsts]] after"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    error "eco: cell $name is new or resized"
  }
}

# spares taken and left, by region and type
set used [dict create]
foreach name $order {
  dict incr used "[spare_region [dict get $chosen $name]] [string map {sg13g2_ ""} [[[dict get $chosen $name] getMaster] getName]]"
}
foreach item $diodes_used {
  dict incr used "[spare_region [[ord::get_db_block] findInst [lindex $item 0]]] [string map {sg13g2_ ""} $spare_diode]"
}
puts "eco: spares taken by region and type: $used"
puts "eco: spares free before by region and type: $free_before"
puts "eco: spares free after by region and type: [free_by_region]"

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
puts "eco: $start_count cells before and after, [llength $order] spares and [llength $diodes_used] diodes taken"
