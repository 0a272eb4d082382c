# ----------------------------------------------------------------------------
# clock_tree.tcl : clock offsets, tree nets and latencies
# ----------------------------------------------------------------------------

# Offsets of constraints/offsets.sdc, as a list of {clock offset pin_names}.
# The file states each offset as set_clock_latency on the offset pins. Its
# statements are collected here in place of being applied, since the tree
# builder takes no latency on pins.
proc read_clock_offsets { file } {
  set ::clock_offsets {}
  rename ::set_clock_latency ::set_clock_latency_applied
  proc ::set_clock_latency { args } {
    set clock ""
    set words {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      if { $word == "-clock" } {
        incr index
        set clock [get_property [lindex [get_clocks [lindex $args $index]] 0] name]
      } elseif { [string index $word 0] == "-" && ![string is double -strict $word] } {
        utl::error FLW 922 "Clock offset file: option $word is not read here."
      } else {
        lappend words $word
      }
    }
    lassign $words offset pins
    set names [lmap pin $pins { get_full_name $pin }]
    if { $clock == "" || [llength $words] != 2 || ![string is double -strict $offset] } {
      utl::error FLW 923 "Clock offset file: set_clock_latency needs -clock, a delay and pins."
    }
    if { [llength $names] == 0 } {
      utl::error FLW 921 "Clock offset on $clock matches no pin."
    }
    lappend ::clock_offsets [list $clock $offset $names]
  }
  set status [catch { source $file } message]
  rename ::set_clock_latency ""
  rename ::set_clock_latency_applied ::set_clock_latency
  if { $status } {
    error $message
  }
  return $::clock_offsets
}

proc is_buffer_master { name } {
  return [regexp {^(BUF|HB)} $name]
}

proc is_inverter_master { name } {
  return [regexp {^(INV|CKINV)} $name]
}

# The net that a clock net is buffered from: the first net upstream that is
# driven by a port, a clock gate or any cell other than a buffer pair.
proc clock_source_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return $net
    }
    set master [[$driver getMaster] getName]
    if { ![is_buffer_master $master] && ![is_inverter_master $master] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Clock gate that drives a net alone, or none
proc clock_gate_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Pin that an offset branch drives for an offset pin: the pin itself, or the
# clock pin of the gate that clocks it alone
proc branch_sink_pin { pin_name } {
  if { [info exists ::clock_gate_of] && [dict exists $::clock_gate_of $pin_name] } {
    return [dict get $::clock_gate_of $pin_name]
  }
  return $pin_name
}

# Nets buffered from a source net, with the same polarity, as {net depth}
proc clock_tree_nets { source } {
  set found {}
  set pending [list [list $source 0 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net depth inverted
    set pending [lrange $pending 1 end]
    if { !$inverted } {
      lappend found [list $net $depth]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set inverting [is_inverter_master $master]
      if { [is_buffer_master $master] || $inverting } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending [list $output [expr { $depth + 1 }] [expr { $inverted ^ $inverting }]]
        }
      }
    }
  }
  return $found
}

# Latest rising arrival at a pin, in ps
proc pin_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Register clock pins of a clock, offset pins left out
proc register_clock_pins { clock skip } {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set name [get_full_name $pin]
    if { ![dict exists $skip $name] } {
      lappend pins $name
    }
  }
  return $pins
}

# Mean, least and greatest latency over a list of pins
proc latency_spread { pins } {
  set sum 0.0
  set low 1e30
  set high -1e30
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    set sum  [expr { $sum + $arrival }]
    set low  [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
  }
  return [list [expr { $sum / max(1, [llength $pins]) }] $low $high]
}

proc offset_pin_set { offsets } {
  set pins [dict create]
  foreach entry $offsets {
    foreach pin [lindex $entry 2] {
      dict set pins $pin 1
    }
  }
  return $pins
}
