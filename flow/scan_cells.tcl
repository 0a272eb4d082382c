# ----------------------------------------------------------------------------
# scan_cells.tcl : scan twins and synchronizer names
# ----------------------------------------------------------------------------

# ASAP7 scan flops have QN only, like the plain flops they replace.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> size vt] } {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_master { master_name } {
  return [regexp {^SDFHx[0-9]+_ASAP7_75t_} $master_name]
}

# Synchronizer stages stay plain flops and never join a chain.
proc is_synchronizer { inst_name } {
  return [regexp {(^|\.)(rst_)?(meta|mid|out)_q(\\?\[|\$|$)} $inst_name]
}

proc is_first_stage { inst_name } {
  return [regexp {(^|\.)(rst_)?meta_q(\\?\[|\$|$)} $inst_name]
}

# Follow a clock net back through buffers, inverters and clock gates to its port.
proc clock_port_of_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    if { $next == "" } {
      return ""
    }
    set net $next
  }
  return ""
}
