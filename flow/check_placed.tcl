source [file join [file dirname [info script]] setup.tcl]

set misses 0

# every timing endpoint constrained
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} {
    puts "MISS $line"
    incr misses
  }
}

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "MISS macro $name is not fixed"
    incr misses
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MISS macro $name lies outside the core"
    incr misses
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "MISS macro $name is off the manufacturing grid"
    incr misses
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "MISS macro $name overlaps [$other getName]"
      incr misses
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "MISS [$inst getName]/[[$iterm getMTerm] getName] has no [string tolower $type] net"
      incr misses
    }
  }
}

puts "placed design checks: [llength $macros] macros, $misses misses"
if {$misses > 0} {
  exit 1
}
