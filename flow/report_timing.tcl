# ----------------------------------------------------------------------------
# report_timing.tcl : setup slack by clock and by unit
# ----------------------------------------------------------------------------

# The unit of a pin is the first level of its flattened name, and the second
# inside the compactor.
proc unit_of { name } {
  set name [string map {\\ ""} $name]
  if { [regexp {^(u_compactor\.(?:gen_stage\[[0-9]+\]\.)?u_[a-z_]+)} $name -> unit] } {
    return $unit
  }
  if { [regexp {^(u_[a-z_]+)} $name -> unit] } {
    return $unit
  }
  return top
}

proc report_clock_timing { title file } {
  set channel [open $file w]
  puts $channel "Setup timing, $title"
  puts $channel ""
  puts $channel [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e9]
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr { min($worst, $slack) }]
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
        incr failing
      }
    }
    puts $channel [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
    puts [format "Timing (%s): %-8s WNS %8.1f ps, TNS %10.1f ps, %d failing endpoints" \
      $title $clock $worst $total $failing]
  }

  # Worst path between each pair of units, among the worst endpoints of every clock
  set worst_of [dict create]
  foreach path [find_timing_paths -sort_by_slack -group_path_count 3000 -endpoint_path_count 1 -slack_max 1e30] {
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to   [unit_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if { ![dict exists $worst_of "$from $to"] || $slack < [lindex [dict get $worst_of "$from $to"] 0] } {
      dict set worst_of "$from $to" [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $channel ""
  puts $channel "Worst path by unit"
  puts $channel ""
  puts $channel [format "%-40s %-40s %10s  %s" from to "slack (ps)" "start and end"]
  foreach entry [lsort -real -index 1 [lmap {key value} $worst_of { list $key [lindex $value 0] [lrange $value 1 2] }]] {
    lassign $entry key slack ends
    lassign $key from to
    puts $channel [format "%-40s %-40s %10.1f  %s" $from $to $slack [join $ends " -> "]]
  }

  puts $channel ""
  close $channel
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $file
}
