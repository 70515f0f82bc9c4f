# stage summary: setup and hold, then the chain loop
proc report_stage {stage} {
  global head_master link_master
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "%s: wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $stage \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}]]

  # registers that take head read data, to link port A pins
  set starts {}
  set ends {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $head_master} {
      foreach iterm [$inst getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
            lappend starts [get_pins -quiet "[[$load getInst] getName]/CLK"]
          }
        }
      }
    } elseif {$master eq $link_master} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [regexp {^A_(ADDR|DIN|WEN|MEN|BM)} [[$iterm getMTerm] getName]]} {
          lappend ends [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  set starts [lsort -unique [concat {*}$starts]]
  if {[llength $starts] == 0} {
    puts "$stage: no register takes head read data"
    return
  }
  set paths [find_timing_paths -from $starts -to [concat {*}$ends] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "$stage: no timed path from head read registers to link port A"
  }
  foreach path $paths {
    set length 0.0
    set previous ""
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {$previous ne ""} {
        lassign $previous px py
        set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
      }
      set previous [list $x $y]
    }
    puts [format "%s: chain loop slack %.3f ns, %s to %s, %.0f um point to point" $stage \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $length]
  }
}
