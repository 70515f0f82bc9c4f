source [file join [file dirname [info script]] .. flow settings.tcl]

set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}
proc pass {text} {
  puts "ok   $text"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_view lef $master.lef]
}

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# utilization on the floorplan's own cells, before placement added any
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set file [open $::env(FLOORPLAN_DEF)]
set inside 0
set used 0.0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
    set cell [[ord::get_db] findMaster $master]
    set used [expr {$used + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  }
}
close $file
set utilization [expr {$used / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) > 0.01} {
  miss [format "utilization %.3f on the floorplan, rule %.2f" $utilization $core_utilization]
} else {
  pass [format "utilization %.3f on the floorplan" $utilization]
}
if {abs($core_width / $core_height - $core_aspect) > 0.01} {
  miss [format "core %.1f x %.1f um is not %.2f:1" $core_width $core_height $core_aspect]
} else {
  pass [format "core %.1f x %.1f um" $core_width $core_height]
}

# macros by master and lane
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} {
    continue
  }
  set path [string map {\\ ""} [$inst getName]]
  if {![regexp {(\d)\D*\.u_sram$} $path -> lane]} {
    miss "macro $path has no lane index"
    continue
  }
  if {$master eq $head_master} {
    set kind head
  } elseif {$master eq $link_master} {
    set kind link
  } elseif {[string match *odd* $path]} {
    set kind odd
  } else {
    set kind even
  }
  if {[dict exists $macros $kind $lane]} {
    miss "two $kind macros for lane $lane"
  }
  dict set macros $kind $lane $inst
}
foreach kind {head link even odd} {
  if {![dict exists $macros $kind] || [lsort [dict keys [dict get $macros $kind]]] ne {0 1 2 3}} {
    miss "$kind macros are not one per lane 0 to 3"
    puts "$misses misses"
    exit 1
  }
}

# orientation and macro rows
set expected_orient {head {R0 R0 MX MX} link {R0 R0 MX MX} even {R0 R0 R0 R0} odd {MX MX MX MX}}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set street_bottom [[dict get $macros head 2] getBBox]
set street_bottom [$street_bottom yMax]
set street_top [[[dict get $macros head 0] getBBox] yMin]
foreach kind {head link even odd} {
  foreach lane {0 1 2 3} {
    set inst [dict get $macros $kind $lane]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set want [lindex [dict get $expected_orient $kind] $lane]
    if {$orient ne $want} {
      miss "$kind lane $lane is $orient, plan $want"
    }
    set north [expr {[$box yMin] >= $street_top}]
    set south [expr {[$box yMax] <= $street_bottom}]
    if {($lane < 2 && !$north) || ($lane >= 2 && !$south)} {
      miss "$kind lane $lane is on the wrong side of the chain street"
    }
    set west [expr {[$box xMax] <= $centre_x}]
    if {$west != ($lane % 2 == 0)} {
      miss "$kind lane $lane is in the wrong half"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "$kind lane $lane is not fixed"
    }
  }
}
foreach lane {0 1 2 3} {
  set even [[dict get $macros even $lane] getBBox]
  set odd [[dict get $macros odd $lane] getBBox]
  set head [[dict get $macros head $lane] getBBox]
  set link [[dict get $macros link $lane] getBBox]
  if {[$even xMin] != [$odd xMin]} {
    miss "lane $lane history strips do not face each other"
  }
  if {[$even yMin] <= [$odd yMax]} {
    miss "lane $lane even strip is not above its odd strip"
  }
  set channel [um [expr {[$even yMin] - [$odd yMax]}]]
  set channel_minimum [expr {$channel_signals * $horizontal_pitch / ($horizontal_layers * $track_share)}]
  if {$channel < $channel_minimum} {
    miss [format "lane %d compare channel %.1f um, minimum %.1f" $lane $channel $channel_minimum]
  }
  set street_edge [expr {$lane < 2 ? "yMin" : "yMax"}]
  if {[$head $street_edge] != [$link $street_edge]} {
    miss "lane $lane head and link do not share the street edge"
  }
  set head_distance [expr {abs(([$head xMin] + [$head xMax]) / 2 - $centre_x)}]
  set link_distance [expr {abs(([$link xMin] + [$link xMax]) / 2 - $centre_x)}]
  if {$head_distance >= $link_distance} {
    miss "lane $lane head bank is not next to the centre corridor"
  }
}
set street [um [expr {$street_top - $street_bottom}]]
set street_minimum [expr {$street_signals * $horizontal_pitch / ($horizontal_layers * $track_share)}]
if {$street < $street_minimum} {
  miss [format "chain street %.1f um, minimum %.1f" $street $street_minimum]
}
pass "macro orientation and rows checked"

# corridors through every macro row
set west_edge [$core xMax]
set centre_left [$core xMin]
set centre_right [$core xMax]
set east_edge [$core xMin]
foreach kind {head link even odd} {
  dict for {lane inst} [dict get $macros $kind] {
    set box [$inst getBBox]
    if {$lane % 2 == 0} {
      set west_edge [expr {min($west_edge, [$box xMin])}]
      set centre_left [expr {max($centre_left, [$box xMax])}]
    } else {
      set centre_right [expr {min($centre_right, [$box xMin])}]
      set east_edge [expr {max($east_edge, [$box xMax])}]
    }
  }
}
set corridors [dict create \
  west [um [expr {$west_edge - [$core xMin]}]] \
  centre [um [expr {$centre_right - $centre_left}]] \
  east [um [expr {[$core xMax] - $east_edge}]]]
dict for {corridor width} $corridors {
  set minimum [expr {[dict get $corridor_signals $corridor] * $vertical_pitch / ($vertical_layers * $track_share)}]
  if {$width < $minimum} {
    miss [format "%s corridor %.1f um, minimum %.1f" $corridor $width $minimum]
  } else {
    pass [format "%s corridor %.1f um, minimum %.1f" $corridor $width $minimum]
  }
}

# keep-outs: hard in narrow gaps, soft at mouths
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
proc covered {boxes x0 y0 x1 y1} {
  set area 0
  foreach box $boxes {
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area >= 0.999 * ($x1 - $x0) * ($y1 - $y0)}]
}
set all_macros {}
foreach kind {head link even odd} {
  lappend all_macros {*}[dict values [dict get $macros $kind]]
}
set narrow [expr {round(2 * $link_head_gap * $dbu)}]
set gaps {}
foreach a $all_macros {
  foreach b $all_macros {
    if {$a eq $b} {
      continue
    }
    set ba [$a getBBox]
    set bb [$b getBBox]
    set gap_x [expr {[$bb xMin] - [$ba xMax]}]
    set overlap_y [expr {min([$ba yMax], [$bb yMax]) - max([$ba yMin], [$bb yMin])}]
    if {$gap_x > 0 && $gap_x < $narrow && $overlap_y > 0} {
      lappend gaps [list [$ba xMax] [expr {max([$ba yMin], [$bb yMin])}] [$bb xMin] [expr {min([$ba yMax], [$bb yMax])}]]
    }
    set gap_y [expr {[$bb yMin] - [$ba yMax]}]
    set overlap_x [expr {min([$ba xMax], [$bb xMax]) - max([$ba xMin], [$bb xMin])}]
    if {$gap_y > 0 && $gap_y < $narrow && $overlap_x > 0} {
      lappend gaps [list [expr {max([$ba xMin], [$bb xMin])}] [$ba yMax] [expr {min([$ba xMax], [$bb xMax])}] [$bb yMin]]
    }
  }
}
foreach gap $gaps {
  if {![covered $hard {*}$gap]} {
    miss "narrow gap [lmap v $gap {um $v}] has no hard blockage"
  }
}
pass "[llength $gaps] narrow gaps between macros"
set cells_in_gaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr cells_in_gaps
    }
  }
}
if {$cells_in_gaps > 0} {
  miss "$cells_in_gaps cells in narrow gaps between macros"
}
set mouths 0
foreach lane {0 1 2 3} {
  set even [[dict get $macros even $lane] getBBox]
  set odd [[dict get $macros odd $lane] getBBox]
  set depth [expr {round($mouth_depth * $dbu)}]
  foreach x0 [list [$even xMin] [expr {[$even xMax] - $depth}]] {
    if {![covered $soft $x0 [$odd yMax] [expr {$x0 + $depth}] [$even yMin]]} {
      miss "lane $lane channel mouth at x [um $x0] has no soft blockage"
    }
    incr mouths
  }
}
foreach lane {0 1} {
  set link [[dict get $macros link $lane] getBBox]
  set x0 [expr {$lane == 0 ? [$link xMin] : [$link xMax] - $depth}]
  if {![covered $soft $x0 $street_bottom [expr {$x0 + $depth}] $street_top]} {
    miss "street mouth at x [um $x0] has no soft blockage"
  }
  incr mouths
}
pass "$mouths mouths checked for soft blockages"

# chain street density, room for the revision's cells
set street_area 0.0
set street_cells 0.0
set x0 [$core xMin]
set x1 [$core xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $street_bottom && [$box yMax] <= $street_top} {
    set street_cells [expr {$street_cells + double([$box getDX]) * [$box getDY]}]
  }
}
set street_free [expr {double($x1 - $x0) * ($street_top - $street_bottom)}]
foreach box $hard {
  set dy [expr {min($street_top, [$box yMax]) - max($street_bottom, [$box yMin])}]
  if {$dy > 0} {
    set street_free [expr {$street_free - double([$box getDX]) * $dy}]
  }
}
set street_density [expr {$street_cells / $street_free}]
if {$street_density > 0.60} {
  miss [format "chain street %.1f%% dense, at most 60%%" [expr {100 * $street_density}]]
} else {
  pass [format "chain street %.1f%% dense" [expr {100 * $street_density}]]
}

# pin sides
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side other
  }
  if {[string match [lindex $west_pins 0] $name]} {
    set want west
  } elseif {[string match [lindex $east_pins 0] $name]} {
    set want east
  } else {
    set want south
  }
  if {$side ne $want} {
    miss "pin $name on the $side edge, plan $want"
  }
  dict incr sides $side
}
pass "pin sides $sides"

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach name {CLK A} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    miss "flop [$inst getName] ([$master getName]) is not a scan flop"
    continue
  }
  dict set flops $inst 0
  if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    miss "scan enable of [$inst getName] is not driven from scan_en"
  }
}
# what a net reaches through repair buffers and inverters
proc scan_reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found port $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found flop $inst
      } elseif {$pin eq "A" && [regexp {_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} {
        foreach name {X Y} {
          set output [$inst findITerm $name]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next ""
    foreach {kind object} [scan_reach $net] {
      if {$kind eq "port" && $object eq $out} {
        set ended 1
      } elseif {$kind eq "flop"} {
        if {$next ne ""} {
          miss "chain $chain forks at net [$net getName]"
        }
        set next $object
      }
    }
    if {$next eq ""} {
      break
    }
    if {$ended} {
      miss "chain $chain reaches scan_out before its end"
    }
    if {![dict exists $flops $next] || [dict get $flops $next]} {
      miss "chain $chain reaches [$next getName] twice or off the scan flops"
      break
    }
    dict set flops $next 1
    dict set domains [source_port [[$next findITerm CLK] getNet]] 1
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    miss "chain $chain does not end at scan_out\[$chain\] (stops after $length flops at net [$net getName])"
    continue
  }
  set want [expr {$chain == $scan_reg_chain ? "reg_clk" : "core_clk"}]
  if {[dict keys $domains] ne [list $want]} {
    miss "chain $chain clocks [dict keys $domains], plan $want"
  }
  if {$last ne "" && [string match $sync_first_stage [string map {\\ ""} [$last getName]]]} {
    miss "chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "     chain $chain: $length flops on [dict keys $domains]"
  incr chains
}
set loose 0
dict for {inst seen} $flops {
  if {!$seen} {
    incr loose
  }
}
if {$loose > 0} {
  miss "$loose scan flops on no chain"
}
if {$chains != $scan_chains} {
  miss "$chains chains of $scan_chains stitched"
} else {
  pass "$chains scan chains, every flop on one"
}

# Spare clusters, where the grade has them (Kerry-CE Specification, Spare
# cells): every cluster holds its full content, and every cell of the chain
# street and of the units that a change is expected to touch has a cluster
# within the reach, counted from the cluster's centre to the cell's.
if {[dict size $spare_cluster] > 0} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_(.+)_\d+$} [$inst getName] -> cluster type]} {
      dict lappend clusters $cluster $inst
    }
  }
  set want [dict create]
  dict for {master count} $spare_cluster {
    dict incr want $master $count
  }
  dict incr want $spare_flop
  dict incr want $spare_diode $spare_diodes
  set centres {}
  set partial 0
  dict for {cluster insts} $clusters {
    set have [dict create]
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      # repair may size the free spare flop up
      if {[string match [string range $spare_flop 0 end-1]* $master]} {
        set master $spare_flop
      }
      dict incr have $master
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict for {master count} $want {
      if {![dict exists $have $master] || [dict get $have $master] < $count} {
        miss "spare cluster $cluster lacks $master"
        incr partial
      }
    }
    lappend centres [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
  }
  if {[dict size $clusters] == 0} {
    miss "no spare clusters, though the grade gives spare_cluster"
  } elseif {$partial == 0} {
    pass "[dict size $clusters] spare clusters, each full"
  }
  set reach [expr {$spare_reach * $dbu}]
  set worst 0.0
  set worst_cell ""
  set far 0
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    set dense [expr {[$box yMin] >= $street_bottom && [$box yMax] <= $street_top}]
    foreach unit $spare_dense_units {
      if {[string match $unit.* $name]} {
        set dense 1
      }
    }
    if {!$dense} {
      continue
    }
    incr counted
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest {}
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 0] - $cx, [lindex $centre 1] - $cy)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq {}} {
      break
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
    if {$nearest > $reach} {
      incr far
    }
  }
  set text [format "%d of %d cells of the street and of %s beyond %.0f um of a spare cluster, farthest %.1f um (%s)" \
    $far $counted $spare_dense_units $spare_reach [um $worst] $worst_cell]
  if {$far > 0 || $counted == 0 || [llength $centres] == 0} {
    miss $text
  } else {
    pass $text
  }
}

# routing layers
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign [split $signal_layers -] bottom top
if {$bottom ni $layer_order || $top ni $layer_order} {
  miss "signal layers $signal_layers leave Metal1 to Metal5"
}
# routed layers as the DEF states them
set file [open $::env(PLACED_DEF)]
set section ""
set signal_wires {}
set grid_wires {}
while {[gets $file line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set section ""
  }
  if {$section eq ""} {
    continue
  }
  foreach {match layer width} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) (\S+) (\d+)?} $line] {
    if {$section eq "SPECIALNETS" && $width eq "0"} {
      continue
    }
    if {$section eq "NETS" && $layer ni $layer_order} {
      dict incr signal_wires $layer
    }
    if {$section eq "SPECIALNETS" && $layer ni [list Metal1 Metal5 $strap_layer]} {
      dict incr grid_wires $layer
    }
  }
}
close $file
if {[dict size $grid_wires] > 0} {
  miss "grid wires on $grid_wires"
}
if {[dict size $signal_wires] > 0} {
  miss "signal wires on $signal_wires"
}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    miss "no $net net"
    continue
  }
  set pin_layers {}
  foreach bterm [$found getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne [list $strap_layer]} {
    miss "$net block pins on [dict keys $pin_layers], plan $strap_layer"
  }
}
pass "routing and grid layers checked"

puts "$misses misses"
exit [expr {$misses > 0}]
