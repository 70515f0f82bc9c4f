# Spare cell clusters, where the grade gives spare_cluster (Kerry-CE Specification,
# Spare cells). They are created after global placement, before scan stitching and
# the clock tree, at points found by query from the floorplan's regions; the
# detailed placement of the next stage legalizes them with every other cell.
# Gate inputs are tied, outputs open, and gates, ties and tie nets are kept from
# repair. The flop stays free: the tree builder takes it as a sink, and scan
# stitching puts it in a chain of its clock.

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The regions of standard cells, from the placed macros as the floorplan set them:
# chain street, compare channels, south band, corridors, and the other rows.
proc spare_regions {} {
  global head_master link_master history_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set path [string map {\\ ""} [$inst getName]]
    if {![regexp {(\d)\D*\.u_sram$} $path -> lane]} {
      error "spares: no lane index in macro $path"
    }
    if {$master eq $head_master} {
      dict set macros head $lane [$inst getBBox]
    } elseif {$master eq $link_master} {
      dict set macros link $lane [$inst getBBox]
    } elseif {[string match *odd* $path]} {
      dict set macros odd $lane [$inst getBBox]
    } else {
      dict set macros even $lane [$inst getBBox]
    }
  }
  foreach kind {head link odd even} {
    if {![dict exists $macros $kind] || [lsort [dict keys [dict get $macros $kind]]] ne {0 1 2 3}} {
      error "spares: $kind macros are not one per lane 0 to 3"
    }
  }
  set regions {}
  set street_bottom [[dict get $macros head 2] yMax]
  set street_top [[dict get $macros head 0] yMin]
  dict lappend regions street [list [$core xMin] $street_bottom [$core xMax] $street_top]
  foreach lane {0 1 2 3} {
    set even [dict get $macros even $lane]
    set odd [dict get $macros odd $lane]
    dict lappend regions channel [list [$even xMin] [$odd yMax] [$even xMax] [$even yMin]]
  }
  set lowest [$core yMax]
  set west_edge [$core xMax]
  set centre_left [$core xMin]
  set centre_right [$core xMax]
  set east_edge [$core xMin]
  dict for {kind lanes} $macros {
    dict for {lane box} $lanes {
      set lowest [expr {min($lowest, [$box yMin])}]
      if {$lane % 2 == 0} {
        set west_edge [expr {min($west_edge, [$box xMin])}]
        set centre_left [expr {max($centre_left, [$box xMax])}]
      } else {
        set centre_right [expr {min($centre_right, [$box xMin])}]
        set east_edge [expr {max($east_edge, [$box xMax])}]
      }
    }
  }
  dict lappend regions south_band [list [$core xMin] [$core yMin] [$core xMax] $lowest]
  dict lappend regions corridor [list [$core xMin] [$core yMin] $west_edge [$core yMax]]
  dict lappend regions corridor [list $centre_left [$core yMin] $centre_right [$core yMax]]
  dict lappend regions corridor [list $east_edge [$core yMin] [$core xMax] [$core yMax]]
  return $regions
}

# the first region that holds a point; the rest are the other rows
proc spare_region_of {regions x y} {
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return rows
}

# The nearest point of a placement row, outside every blockage, with room for
# a cluster's row; rows already stop short of the macros. In each row the
# point itself is tried, and the places just beside each blockage that it meets.
proc spare_site {x y width} {
  set block [ord::get_db_block]
  set best {}
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set sy [$box yMin]
    set in_row {}
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {$sy < [$b yMax] && [$box yMax] > [$b yMin]} {
        lappend in_row $b
      }
    }
    set tries [list $x]
    foreach b $in_row {
      lappend tries [expr {[$b xMin] - $width}] [$b xMax]
    }
    foreach try $tries {
      set sx [expr {min(max($try, [$box xMin]), [$box xMax] - $width)}]
      set blocked 0
      foreach b $in_row {
        if {$sx < [$b xMax] && $sx + $width > [$b xMin]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $sx $sy]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "spares: no row near [spare_um $x] [spare_um $y]"
  }
  return $best
}

# whether a cell belongs to one of the given units
proc spare_in_units {inst units} {
  set name [string map {\\ ""} [$inst getName]]
  foreach unit $units {
    if {[string match $unit.* $name]} {
      return 1
    }
  }
  return 0
}

# the reset net that most flops of a clock carry in the given units
proc spare_reset_net {clock units} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    if {[spare_in_units $inst $units] && [clock_source $inst] eq $clock} {
      dict incr counts [[$reset getNet] getName]
    }
  }
  if {[dict size $counts] == 0} {
    error "spares: no $clock flop with a reset in $units"
  }
  set best ""
  dict for {net count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $net
    }
  }
  return [$block findNet $best]
}

proc spare_cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_near {points x y reach} {
  foreach point $points {
    lassign $point px py
    if {hypot($px - $x, $py - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# The cluster points: a dense lattice over the chain street and around every
# cell of the units that a change is expected to touch, so that each such cell has
# a cluster within spare_lattice_reach; a coarse grid over the rest of the rows; and a
# few points among the register port's reg_clk flops, whose clusters carry a
# reg_clk flop.
proc spare_points {regions} {
  global spare_lattice_reach spare_coarse_pitch spare_dense_units spare_reg_clusters
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [spare_dbu $spare_lattice_reach]
  set points {}

  # street: rows of points whose diagonal half-pitch is the reach
  lassign [lindex [dict get $regions street] 0] x0 y0 x1 y1
  set rows [expr {int(ceil(($y1 - $y0) / (sqrt(2.0) * $reach)))}]
  set pitch_y [expr {($y1 - $y0) / double($rows)}]
  set pitch_x [expr {2.0 * sqrt($reach * $reach - $pitch_y * $pitch_y / 4.0)}]
  set columns [expr {int(ceil(($x1 - $x0) / $pitch_x))}]
  set pitch_x [expr {($x1 - $x0) / double($columns)}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {round($x0 + ($i + 0.5) * $pitch_x)}] [expr {round($y0 + ($j + 0.5) * $pitch_y)}] core_clk street_lattice]
    }
  }
  puts [format "spares: street lattice %d x %d at %.1f x %.1f um" $columns $rows [spare_um $pitch_x] [spare_um $pitch_y]]

  # units of the change: the lattice square of every cell that no point reaches
  set pitch [expr {0.99 * sqrt(2.0) * $reach}]
  set unit_points 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {![spare_in_units $inst $spare_dense_units]} {
      continue
    }
    lassign [spare_cell_centre $inst] cx cy
    if {[spare_near $points $cx $cy $reach]} {
      continue
    }
    set i [expr {floor(($cx - [$core xMin]) / $pitch)}]
    set j [expr {floor(($cy - [$core yMin]) / $pitch)}]
    lappend points [list [expr {round([$core xMin] + ($i + 0.5) * $pitch)}] [expr {round([$core yMin] + ($j + 0.5) * $pitch)}] core_clk unit_lattice]
    incr unit_points
  }
  puts "spares: $unit_points points around the cells of $spare_dense_units"

  # coarse grid over the rest: a grid point that no point reaches within half
  # the pitch and that lies on or near a row
  set coarse [spare_dbu $spare_coarse_pitch]
  set coarse_points 0
  for {set y [expr {[$core yMin] + $coarse / 2}]} {$y < [$core yMax]} {incr y $coarse} {
    for {set x [expr {[$core xMin] + $coarse / 2}]} {$x < [$core xMax]} {incr x $coarse} {
      if {[spare_near $points $x $y [expr {$coarse / 2}]]} {
        continue
      }
      lassign [spare_site $x $y 0] sx sy
      if {abs($sx - $x) + abs($sy - $y) > $coarse / 2} {
        continue
      }
      lappend points [list $x $y core_clk coarse_grid]
      incr coarse_points
    }
  }
  puts "spares: $coarse_points points on the coarse grid of $spare_coarse_pitch um"

  # reg_clk points: the register port's reg_clk flops in groups along x
  set reg_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && [clock_source $inst] eq "reg_clk"} {
      lappend reg_flops [spare_cell_centre $inst]
    }
  }
  if {[llength $reg_flops] < $spare_reg_clusters} {
    error "spares: [llength $reg_flops] reg_clk flops for $spare_reg_clusters reg_clk clusters"
  }
  set reg_flops [lsort -integer -index 0 $reg_flops]
  set total [llength $reg_flops]
  for {set k 0} {$k < $spare_reg_clusters} {incr k} {
    set group [lrange $reg_flops [expr {$k * $total / $spare_reg_clusters}] [expr {($k + 1) * $total / $spare_reg_clusters - 1}]]
    set sx 0
    set sy 0
    foreach point $group {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    lappend points [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] reg_clk reg_port]
  }
  return $points
}

proc place_spare_clusters {} {
  global spare_cluster spare_flop spare_tie spare_tie_fanout spare_diode spare_diodes
  global spare_dense_units spare_reset_units row_height
  set block [ord::get_db_block]
  set db [ord::get_db]
  set regions [spare_regions]
  set points [spare_points $regions]

  set clock_nets [dict create core_clk [port_net core_clk] reg_clk [port_net reg_clk]]
  set reset_nets [dict create \
    core_clk [spare_reset_net core_clk [dict get $spare_reset_units core_clk]] \
    reg_clk [spare_reset_net reg_clk [dict get $spare_reset_units reg_clk]]]
  set scan_enable [port_net scan_en]

  set tie_master [$db findMaster $spare_tie]
  set tie_pin ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set tie_pin [$mterm getName]
    }
  }
  set row [spare_dbu $row_height]
  set added 0
  set area 0.0
  set per_region [dict create]
  set index 0
  foreach point $points {
    lassign $point px py clock kind
    set name [format spare_%03d $index]
    incr index
    # cells in the order they are laid out, two rows from the site found
    set cells {}
    dict for {master count} $spare_cluster {
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $master gate]
      }
    }
    lappend cells [list $spare_flop flop]
    for {set k 0} {$k < $spare_diodes} {incr k} {
      lappend cells [list $spare_diode diode]
    }
    set inputs 0
    foreach cell $cells {
      lassign $cell master role
      if {$role in {gate flop}} {
        foreach mterm [[$db findMaster $master] getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && \
              ($role eq "gate" || [$mterm getName] eq "D")} {
            incr inputs
          }
        }
      }
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set cells [concat [lrepeat $ties [list $spare_tie tie]] $cells]
    set width 0
    foreach cell $cells {
      incr width [[$db findMaster [lindex $cell 0]] getWidth]
    }
    # the cluster's two rows are centred on the point
    lassign [spare_site [expr {$px - $width / 4}] [expr {$py - $row / 2}] [expr {$width / 2}]] sx sy
    set region [spare_region_of $regions $sx $sy]
    dict incr per_region $region

    set x $sx
    set y $sy
    set counters [dict create]
    set tie_nets {}
    set tie_loads 0
    set tie_index 0
    foreach cell $cells {
      lassign $cell master role
      set type [string map {sg13g2_ ""} $master]
      dict incr counters $type
      set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_${type}_[dict get $counters $type]"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {$x - $sx >= $width / 2 && $y == $sy} {
        set x $sx
        set y [expr {$sy + $row}]
      }
      set area [expr {$area + [spare_um [[$inst getMaster] getWidth]] * [spare_um [[$inst getMaster] getHeight]]}]
      incr added
      switch $role {
        tie {
          set net [odb::dbNet_create $block "${name}_tie_$tie_index"]
          incr tie_index
          [$inst findITerm $tie_pin] connect $net
          lappend tie_nets $net
          $inst setDoNotTouch 1
        }
        gate - flop {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
              continue
            }
            set pin [$mterm getName]
            if {$role eq "flop" && $pin ne "D"} {
              switch $pin {
                CLK {$iterm connect [dict get $clock_nets $clock]}
                RESET_B {$iterm connect [dict get $reset_nets $clock]}
                SCE {$iterm connect $scan_enable}
              }
              continue
            }
            $iterm connect [lindex $tie_nets [expr {$tie_loads / $spare_tie_fanout}]]
            incr tie_loads
          }
          if {$role eq "gate"} {
            $inst setDoNotTouch 1
          }
        }
        diode {
          $inst setDoNotTouch 1
        }
      }
    }
    # the tie nets are kept from repair once every input is on them
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    puts [format "spares: %s %s %s at %.1f %.1f um in the %s, %d cells" $name $kind $clock \
      [spare_um $sx] [spare_um $sy] $region [llength $cells]]
  }
  # the spares' supply pins, by the grid's global connections
  global_connect
  puts [format "spares: %d clusters, %d cells, %.0f um2" [llength $points] $added $area]
  puts "spares: clusters by region $per_region"

  # starting utilization with and without the spares, on the outline's core
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
  set core_area [expr {[spare_um [$core dx]] * [spare_um [$core dy]]}]
  puts [format "spares: starting utilization %.2f%% with the spares, %.2f%% without" \
    [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used - $area) / $core_area}]]
}
