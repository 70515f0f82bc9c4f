proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ ""} [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

# the net on a cell's pin, made under the given name where the pin has none
proc pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# the tie cell or buffer that drove a scan output goes once nothing reads it
proc remove_unread_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread_net $input
    }
  }
}

# every flop becomes its scan twin, with the enable on scan_en
proc swap_scan_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# the clock port behind buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# chains by location after global placement
proc stitch_scan_chains {} {
  global scan_twins scan_chains scan_reg_chain scan_band_height sync_first_stage
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_y [[$block getCoreArea] yMin]
  set band [expr {round($scan_band_height * $dbu)}]

  set core_flops {}
  set reg_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {($y - $core_y) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set entry [list $row $key $inst]
    switch [clock_source $inst] {
      core_clk {lappend core_flops $entry}
      reg_clk {lappend reg_flops $entry}
      default {error "scan: [$inst getName] has no clock from core_clk or reg_clk"}
    }
  }

  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]]
  set core_chains [expr {$scan_chains - 1}]
  set chains {}
  set total [llength $ordered]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [lmap entry [lrange $ordered $first $last] {lindex $entry 2}]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $reg_flops]]
  dict set chains $scan_reg_chain [lmap entry $ordered {lindex $entry 2}]

  dict for {chain flops} $chains {
    # A chain that ends on a synchronizer's first stage would time its shift path
    # as a crossing, so that flop moves ahead of the last ordinary one.
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
      set name [string map {\\ ""} [[lindex $flops $i] getName]]
      if {![string match $sync_first_stage $name]} {
        break
      }
    }
    if {$i < 0} {
      error "scan: chain $chain holds only synchronizer stages"
    }
    set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_unread_net $tied
    puts "scan: chain $chain holds [llength $flops] flops"
  }
}
