# ----------------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_DB)

set failures 0
proc verdict { item passed detail } {
  puts [format "%-4s %-28s %s" [expr { $passed ? "PASS" : "FAIL" }] $item $detail]
  if { !$passed } {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every query by name in the constraints must find something. Queries of
# objects (-of_objects) may come back empty by design.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ci_$query
  proc $query { args } [string map [list QUERY $query] {
    set result [ci_QUERY -quiet {*}[lsearch -all -inline -not -exact $args -quiet]]
    if { [llength $result] == 0 && [lsearch -exact $args -of_objects] < 0 } {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(CI_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ""
  rename ci_$query $query
}
foreach query $::unmatched {
  puts "  matches nothing: $query"
}
verdict "constraint patterns" [expr { [llength $::unmatched] == 0 }] "[llength $::unmatched] queries match nothing"

set constrained [check_setup -unconstrained_endpoints -verbose]
verdict "constrained endpoints" $constrained [expr { $constrained ? "every endpoint is timed" : "unconstrained endpoints are listed above" }]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "  $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "  $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    puts "  $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    if { $other == $inst || [$other getName] < $name } {
      continue
    }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      puts "  $name overlaps [$other getName]"
      incr faults
    }
  }
}
verdict "macro placement" [expr { $faults == 0 && [llength $macros] > 0 }] "[llength $macros] macros, $faults faults"

set violations [check_placement -verbose]
verdict "cell placement" [expr { $violations == "" || $violations == 0 }] "check_placement: [expr { $violations == "" ? 0 : $violations }] violations"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      if { $open_pins < 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_pins
    }
  }
}
verdict "supply pins" [expr { $open_pins == 0 }] "$open_pins supply pins without a net"

foreach net {VDD VSS} {
  set connected [expr { ![catch { check_power_grid -net $net } message] }]
  verdict "power grid $net" $connected [expr { $connected ? "connected" : $message }]
}

puts "ci_checks: $failures failed"
if { $failures > 0 } {
  exit 1
}
