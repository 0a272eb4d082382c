# ----------------------------------------------------------------------------
# port_order.tcl : order of an interface's ports along its edge
# ----------------------------------------------------------------------------

# Ports of an interface, single bits first, then buses in bit order.
proc interface_ports { pattern } {
  set singles {}
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![string match $pattern $name] } {
      continue
    }
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
      lappend buses [list $bus $bit $name]
    } else {
      lappend singles $name
    }
  }
  set ordered [lsort $singles]
  foreach entry [lsort -index 1 -integer [lsort -index 0 $buses]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
