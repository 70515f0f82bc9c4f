source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# macros by master and lane
set head {}
set link {}
set history {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} {
    continue
  }
  set path [string map {\\ ""} [$inst getName]]
  if {![regexp {(\d)\D*\.u_sram$} $path -> lane]} {
    error "no lane index in macro $path"
  }
  if {$master eq $head_master} {
    dict set head $lane $inst
  } elseif {$master eq $link_master} {
    dict set link $lane $inst
  } elseif {[string match *odd* $path]} {
    dict set history $lane odd $inst
  } else {
    dict set history $lane even $inst
  }
}
foreach {name found} [list head $head link $link history $history] {
  if {[lsort [dict keys $found]] ne {0 1 2 3}} {
    error "$name macros found for lanes [dict keys $found], expected 0 to 3"
  }
}

# core size from utilization
# Flops are counted at their scan twin's area, because every flop is swapped
# right after the floorplan and before any cell is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
# Every grade takes the block's one outline; the size from utilization is only reported.
if {[llength $core_outline] == 2} {
  lassign $core_outline outline_width outline_height
  set core_width [expr {round($outline_width / $site_width) * $site_width}]
  set core_height [expr {round($outline_height / $row_height) * $row_height}]
  puts [format "core outline %.2f x %.2f um, starting utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

set core_x [expr {ceil($core_to_die / $site_width) * $site_width}]
set core_y [expr {ceil($core_to_die / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_x}] [expr {$core_height + 2 * $core_y}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $vertical_pitch -y_offset 0 -y_pitch $horizontal_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro sizes
proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}
lassign [macro_size $head_master] head_width head_height
lassign [macro_size $link_master] link_width link_height
lassign [macro_size $history_master] history_width history_height

# corridor widths
set half_width [expr {max($link_width + $link_head_gap + $head_width, $history_width)}]
set corridor_minimum {}
set minimum_total 0.0
dict for {corridor signals} $corridor_signals {
  set width [expr {$signals * $vertical_pitch / ($vertical_layers * $track_share)}]
  dict set corridor_minimum $corridor $width
  set minimum_total [expr {$minimum_total + $width}]
}
set spare_width [expr {$core_width - 2 * $half_width - $minimum_total}]
if {$spare_width < 0} {
  error [format "core is %.1f um too narrow for the macro rows and corridors" [expr {-$spare_width}]]
}
# Spare width goes by track counts, or by the logic that each corridor holds
# where the settings give corridor_logic.
if {[dict size $corridor_logic] > 0} {
  set corridor_weight $corridor_logic
} else {
  set corridor_weight $corridor_minimum
}
if {[lsort [dict keys $corridor_weight]] ne [lsort [dict keys $corridor_minimum]]} {
  error "corridor weights [dict keys $corridor_weight] are not the corridors [dict keys $corridor_minimum]"
}
set weight_total 0.0
dict for {corridor weight} $corridor_weight {
  set weight_total [expr {$weight_total + $weight}]
}
set corridor_width {}
dict for {corridor width} $corridor_minimum {
  dict set corridor_width $corridor [expr {$width + $spare_width * [dict get $corridor_weight $corridor] / $weight_total}]
}
puts "corridor minimum $corridor_minimum"
puts "corridor width $corridor_width"

# channel and street heights
set channel_minimum [expr {$channel_signals * $horizontal_pitch / ($horizontal_layers * $track_share)}]
set street_minimum [expr {$street_signals * $horizontal_pitch / ($horizontal_layers * $track_share)}]
set spare_height [expr {$core_height - $south_band - 4 * $history_height - 2 * $head_height - 2 * $back_gap \
  - 2 * $channel_minimum - $street_minimum}]
if {$spare_height < 0} {
  error [format "core is %.1f um too low for the macro rows, channels and street" [expr {-$spare_height}]]
}
# Spare height goes by weights, or, where the settings give the street's cell
# area, the street is sized to hold it at street_density and the channels
# share the rest.
if {$street_cell_area ne ""} {
  set street_height [expr {max($street_minimum, $street_cell_area / ($street_density * $core_width))}]
  set channel_height [expr {$channel_minimum + ($spare_height + $street_minimum - $street_height) / 2}]
  if {$channel_height < $channel_minimum} {
    error [format "core is %.1f um too low for a street of %.1f um and the channels" \
      [expr {2 * ($channel_minimum - $channel_height)}] $street_height]
  }
} else {
  set weight_total [expr {2 * $channel_weight + $street_weight}]
  set channel_height [expr {$channel_minimum + $spare_height * $channel_weight / $weight_total}]
  set street_height [expr {$street_minimum + $spare_height * $street_weight / $weight_total}]
}
puts [format "channel %.1f um (minimum %.1f), street %.1f um (minimum %.1f)" \
  $channel_height $channel_minimum $street_height $street_minimum]

# macro rows, south to north
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
set south_odd_y [snap [expr {$core_y + $south_band}] $core_y $row_height]
set south_even_y [snap [expr {$south_odd_y + $history_height + $channel_height}] $core_y $row_height]
set south_head_y [snap [expr {$south_even_y + $history_height + $back_gap}] $core_y $row_height]
set street_bottom [expr {$south_head_y + $head_height}]
set north_head_y [snap [expr {$street_bottom + $street_height}] $core_y $row_height]
set north_odd_y [snap [expr {$north_head_y + $head_height + $back_gap}] $core_y $row_height]
set north_even_y [snap [expr {$core_y + $core_height - $history_height}] $core_y $row_height]
set south_link_y [expr {$street_bottom - $link_height}]

# columns, west to east
set west_x [snap [expr {$core_x + [dict get $corridor_width west]}] $core_x $site_width]
set west_head_x [snap [expr {$west_x + $half_width - $head_width}] $core_x $site_width]
set east_x [snap [expr {$west_x + $half_width + [dict get $corridor_width centre]}] $core_x $site_width]
set east_link_x [snap [expr {$east_x + $head_width + $link_head_gap}] $core_x $site_width]
set east_history_x [snap [expr {$east_x + $half_width - $history_width}] $core_x $site_width]

# lanes 0 and 1 north, 0 and 2 west; head banks by the centre corridor
set lane_x [dict create 0 $west_x 1 $east_history_x 2 $west_x 3 $east_history_x]
set head_x [dict create 0 $west_head_x 1 $east_x 2 $west_head_x 3 $east_x]
set link_x [dict create 0 $west_x 1 $east_link_x 2 $west_x 3 $east_link_x]
foreach lane {0 1} {
  place_macro -macro_name [[dict get $history $lane even] getName] -location [list [dict get $lane_x $lane] $north_even_y] -orientation R0
  place_macro -macro_name [[dict get $history $lane odd] getName] -location [list [dict get $lane_x $lane] $north_odd_y] -orientation MX
  place_macro -macro_name [[dict get $head $lane] getName] -location [list [dict get $head_x $lane] $north_head_y] -orientation R0
  place_macro -macro_name [[dict get $link $lane] getName] -location [list [dict get $link_x $lane] $north_head_y] -orientation R0
}
foreach lane {2 3} {
  place_macro -macro_name [[dict get $history $lane even] getName] -location [list [dict get $lane_x $lane] $south_even_y] -orientation R0
  place_macro -macro_name [[dict get $history $lane odd] getName] -location [list [dict get $lane_x $lane] $south_odd_y] -orientation MX
  place_macro -macro_name [[dict get $head $lane] getName] -location [list [dict get $head_x $lane] $south_head_y] -orientation MX
  place_macro -macro_name [[dict get $link $lane] getName] -location [list [dict get $link_x $lane] $south_link_y] -orientation MX
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Blockages follow the macros' own boxes, because place_macro moves each one by
# a fraction of a track to align its pins.
proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# hard blockages in the narrow gaps
foreach lane {0 1 2 3} {
  lassign [box_um [dict get $head $lane]] head_x0 head_y0 head_x1 head_y1
  lassign [box_um [dict get $link $lane]] link_x0 link_y0 link_x1 link_y1
  lassign [box_um [dict get $history $lane [expr {$lane < 2 ? "odd" : "even"}]]] strip_x0 strip_y0 strip_x1 strip_y1
  set row_x0 [expr {min($strip_x0, $link_x0, $head_x0)}]
  set row_x1 [expr {max($strip_x1, $link_x1, $head_x1)}]
  if {$lane < 2} {
    create_blockage -region [list $row_x0 $head_y1 $row_x1 $strip_y0]
  } else {
    create_blockage -region [list $row_x0 $strip_y1 $row_x1 $head_y0]
  }
  set gap_left [expr {min($link_x1, $head_x1)}]
  set gap_right [expr {max($link_x0, $head_x0)}]
  create_blockage -region [list $gap_left $link_y0 $gap_right $link_y1]

  # The pocket behind a link table opens only to a side corridor, and wires
  # from cells there detour round the table, so it is kept empty.
  if {$lane < 2} {
    create_blockage -region [list $link_x0 $link_y1 $link_x1 $head_y1]
  } else {
    create_blockage -region [list $link_x0 $head_y0 $link_x1 $link_y0]
  }
}

# soft blockages at channel and street mouths
foreach lane {0 1 2 3} {
  lassign [box_um [dict get $history $lane even]] even_x0 even_y0 even_x1 even_y1
  lassign [box_um [dict get $history $lane odd]] odd_x0 odd_y0 odd_x1 odd_y1
  create_blockage -soft -region [list $even_x0 $odd_y1 [expr {$even_x0 + $mouth_depth}] $even_y0]
  create_blockage -soft -region [list [expr {$even_x1 - $mouth_depth}] $odd_y1 $even_x1 $even_y0]
}
lassign [box_um [dict get $link 0]] street_x0 street_y1
lassign [box_um [dict get $link 1]] - - street_x1
lassign [box_um [dict get $link 2]] - - - street_y0
create_blockage -soft -region [list $street_x0 $street_y0 [expr {$street_x0 + $mouth_depth}] $street_y1]
create_blockage -soft -region [list [expr {$street_x1 - $mouth_depth}] $street_y0 $street_x1 $street_y1]

# pins: stream in west, stream out east, the rest south
set street_span "[expr {$street_bottom - $stream_pin_reach}]-[expr {$north_head_y + $stream_pin_reach}]"
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$street_span
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$street_span
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance $pin_corner_avoidance

swap_scan_flops

write_db $flow_build/floorplan.odb
write_def $flow_build/floorplan.def
