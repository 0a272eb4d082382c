# ----------------------------------------------------------------------------
# eco_lookup.tcl : lookups shared by the ECO change scripts
# ----------------------------------------------------------------------------

proc eco_stop { message } {
  puts "ECO-STOP: $message"
  exit 1
}

proc driver_of { net } {
  set iterm [$net getFirstOutput]
  if { $iterm == "NULL" } {
    eco_stop "net [$net getName] has no driver"
  }
  return [$iterm getInst]
}

proc expect_master { inst pattern role } {
  if { ![string match $pattern [[$inst getMaster] getName]] } {
    eco_stop "$role is [$inst getName] ([[$inst getMaster] getName]), not $pattern"
  }
}

# The one register whose name, without escapes, matches the pattern
proc find_register { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [string map {\\ ""} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    eco_stop "expected one register $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    eco_stop "[$inst getName] $pin is not connected"
  }
  return $net
}
