# An input port reaches logic through its own buffer in the layout, so a new
# cell of an ECO that reads the port takes the buffer's output, and the port
# still meets its buffer alone (and its antenna diode, where it has one). A
# port without a buffer, such as a mode input held by case analysis, is read
# as it is.
proc port_side_net {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      set output [$cell findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return $net
}
