# ----------------------------------------------------------------------------
# eco_timing.tcl : setup and hold through the nets that the ECO touched
# ----------------------------------------------------------------------------
foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_DESIGN)
read_spef $::env(ECO_TIMING_SPEF)
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(ECO_TIMING_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

# Worst path of each kind through each touched net, in the libraries' ps
puts [format "%-12s %-6s %9s  %s" net check "slack ps" "from -> to"]
foreach name $names {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts [format "%-12s %-6s %9s" $name $delay "none"]
      continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set from  [get_full_name [get_property $path startpoint]]
    set to    [get_full_name [get_property $path endpoint]]
    puts [format "%-12s %-6s %9.1f  %s -> %s" $name [expr { $delay == "max" ? "setup" : "hold" }] $slack $from $to]
  }
}
