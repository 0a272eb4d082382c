# ----------------------------------------------------------------------------
# layout_census.tcl : cells by origin, hold buffers by endpoint class
# ----------------------------------------------------------------------------
foreach lib $::env(CENSUS_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}
set lines    {}

proc fail { message } {
  lappend ::failures $message
}

proc emit { line } {
  lappend ::lines $line
  puts $line
}

# Failures or verdict, then exit
proc finish { verdict } {
  foreach message $::failures {
    emit "FAIL census: $message"
  }
  if { [llength $::failures] == 0 } {
    emit "PASS census: $verdict"
  }
  if { [info exists ::env(CENSUS_TABLE)] } {
    set channel [open $::env(CENSUS_TABLE) w]
    puts $channel [join $::lines \n]
    close $channel
  }
  if { [llength $::failures] > 0 } {
    exit 1
  }
}

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

proc cell_area { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
}

# The compactor holds five units of the plan, so its names give two levels.
proc unit_of { name } {
  set parts [split [plain_name $name] .]
  if { [lindex $parts 0] == "u_compactor" && [llength $parts] > 2 } {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc cell_kind { master } {
  set name [$master getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [regexp {^SDF} $name] } {
    return scan_flop
  }
  if { [regexp {^DFF} $name] } {
    return plain_flop
  }
  if { [regexp {^ICG} $name] } {
    return clock_gate
  }
  return logic
}

proc is_sink_cell { inst } {
  return [expr { [cell_kind [$inst getMaster]] != "logic" }]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ============================================================================
# Cells by origin
# ============================================================================
# One row per instance
set synthesized {}
set rows [dict create]
set unclassified {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set type   [$master getType]
  set kind   [cell_kind $master]
  if { $kind == "macro" } {
    set row macros
  } elseif { [regexp {^spare_} $name] } {
    set row spares
  } elseif { $type == "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
    set row fillers
  } elseif { $type == "CORE_WELLTAP" } {
    set row taps
  } elseif { $type == "CORE_TIEHIGH" || $type == "CORE_TIELOW" } {
    set row ties
  } elseif { [regexp {^hold[0-9]+$} $name] } {
    set row hold
  } elseif { [regexp {^port_buffer_} $name] } {
    set row port_buffers
  } elseif { [regexp {^clkbuf_} $name] } {
    set row tree_buffers
  } elseif { [regexp {^(clock|clk)_} $name] } {
    set row delay_buffers
  } elseif { $kind == "clock_gate" } {
    set row clock_gates
  } elseif { [regexp {^scan_en_} $name] } {
    set row scan_enable
  } elseif { [regexp {^(rebuffer|load_slew|split|clone)[0-9]+$} $name] } {
    set row repair_buffers
  } elseif { [regexp {^remap[0-9]+$} $name] } {
    set row repair_logic
  } elseif { [regexp {^eco_} $name] } {
    set row eco
  } elseif { $kind != "logic" || [regexp {^_[0-9]+_$} $name] } {
    lappend synthesized $inst
    continue
  } else {
    lappend unclassified $name
    continue
  }
  dict lappend rows $row $inst
}

# ----------------------------------------------------------------------------
# Units of the synthesized logic
# ----------------------------------------------------------------------------
# Only registers keep their names in the flat netlist. A logic cell goes to
# the unit that drives it, since most units register their inputs, else to
# the one of its drivers that it also feeds, else to the unit it feeds.
set unit_bits [dict create]
proc unit_bit { unit } {
  if { ![dict exists $::unit_bits $unit] } {
    dict set ::unit_bits $unit [dict size $::unit_bits]
  }
  return [expr { 1 << [dict get $::unit_bits $unit] }]
}

proc bit_unit { mask } {
  dict for {unit bit} $::unit_bits {
    if { $mask == (1 << $bit) } {
      return $unit
    }
  }
  return ""
}

set fanout_units [dict create]
proc fanout_units { inst } {
  if { [dict exists $::fanout_units $inst] } {
    return [dict get $::fanout_units $inst]
  }
  dict set ::fanout_units $inst 0
  set mask 0
  foreach net [output_nets $inst] {
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] || [$load isClocked] } {
        continue
      }
      set cell [$load getInst]
      if { [is_sink_cell $cell] } {
        set mask [expr { $mask | [unit_bit [unit_of [$cell getName]]] }]
      } else {
        set mask [expr { $mask | [fanout_units $cell] }]
      }
    }
  }
  dict set ::fanout_units $inst $mask
  return $mask
}

set fanin_units [dict create]
proc fanin_units { inst } {
  if { [dict exists $::fanin_units $inst] } {
    return [dict get $::fanin_units $inst]
  }
  dict set ::fanin_units $inst 0
  set mask 0
  foreach net [input_nets $inst] {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set cell [$driver getInst]
      if { [is_sink_cell $cell] } {
        set mask [expr { $mask | [unit_bit [unit_of [$cell getName]]] }]
      } else {
        set mask [expr { $mask | [fanin_units $cell] }]
      }
    }
  }
  dict set ::fanin_units $inst $mask
  return $mask
}

# Unit of each synthesized cell
set units [dict create]
foreach inst $synthesized {
  if { [cell_kind [$inst getMaster]] != "logic" } {
    set unit [unit_of [$inst getName]]
  } else {
    set backward [fanin_units $inst]
    set forward  [fanout_units $inst]
    set unit [bit_unit $backward]
    if { $unit == "" } {
      set unit [bit_unit [expr { $forward & $backward }]]
    }
    if { $unit == "" } {
      set unit [bit_unit $forward]
    }
    if { $unit == "" } {
      set unit shared
    }
  }
  dict lappend units $unit $inst
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc row_sum { insts } {
  set area 0.0
  foreach inst $insts {
    set area [expr { $area + [cell_area [$inst getMaster]] }]
  }
  return [list [llength $insts] $area]
}

proc table_line { label logic flops cells area } {
  emit [format "%-40s %7s %7s %7s %10s" $label $logic $flops $cells $area]
}

proc rule { } {
  emit [string repeat - 75]
}

emit "Cells of [file tail $::env(LAYOUT_DESIGN)] by origin (area in um2)"
emit ""
table_line origin logic flops cells area
rule
set total_flops  0
set total_logic  0
set scan_flops   0
set sync_flops   0
set scan_area    0.0
set sync_area    0.0
set unit_cells   0
set unit_area    0.0
foreach unit [lsort [dict keys $units]] {
  set logic 0
  set flops 0
  foreach inst [dict get $units $unit] {
    set master [$inst getMaster]
    switch [cell_kind $master] {
      logic {
        incr logic
      }
      scan_flop {
        incr flops
        incr scan_flops
        set scan_area [expr { $scan_area + [cell_area $master] }]
      }
      plain_flop {
        incr flops
        incr sync_flops
        set sync_area [expr { $sync_area + [cell_area $master] }]
      }
    }
  }
  lassign [row_sum [dict get $units $unit]] cells area
  table_line $unit $logic $flops $cells [format %.1f $area]
  incr total_logic $logic
  incr total_flops $flops
  incr unit_cells $cells
  set unit_area [expr { $unit_area + $area }]
}
rule
table_line "synthesized logic and registers" $total_logic $total_flops $unit_cells [format %.1f $unit_area]
table_line "  of them scan flops" "" $scan_flops "" [format %.1f $scan_area]
table_line "  of them synchronizer flops" "" $sync_flops "" [format %.1f $sync_area]
set placed_cells $unit_cells
set placed_area  $unit_area
rule

set labels {
  clock_gates    "clock gates"
  tree_buffers   "clock tree buffers"
  delay_buffers  "clock branch and delay buffers"
  scan_enable    "scan enable tree"
  hold           "hold buffers"
  repair_buffers "repair buffers"
  repair_logic   "repair logic"
  port_buffers   "port buffers"
  eco            "ECO cells"
  ties           "tie cells"
  spares         "spare cells"
}
set row_cells [dict create]
foreach {row label} $labels {
  set insts [expr { [dict exists $rows $row] ? [dict get $rows $row] : {} }]
  lassign [row_sum $insts] cells area
  dict set row_cells $row $cells
  table_line $label "" "" $cells [format %.1f $area]
  incr placed_cells $cells
  set placed_area [expr { $placed_area + $area }]
}
rule
table_line "placed standard cells" "" "" $placed_cells [format %.1f $placed_area]
foreach {row label} {taps "tap and end cells" macros "macros" fillers "fillers and decaps, not counted"} {
  set insts [expr { [dict exists $rows $row] ? [dict get $rows $row] : {} }]
  lassign [row_sum $insts] cells area
  table_line $label "" "" $cells [format %.1f $area]
  dict set row_cells $row $cells
}
emit ""

# Row totals
set counted [expr { $placed_cells + [dict get $row_cells taps] + [dict get $row_cells macros] + [dict get $row_cells fillers] }]
if { $counted != [llength [$block getInsts]] } {
  fail "the rows hold $counted instances of [llength [$block getInsts]]"
}
foreach name [lrange $unclassified 0 9] {
  fail "no row for instance $name"
}
if { [llength $unclassified] > 10 } {
  fail "[expr { [llength $unclassified] - 10 }] more instances have no row"
}

# ----------------------------------------------------------------------------
# Against the synthesized netlist
# ----------------------------------------------------------------------------
# Kept, swapped, resized or gone
if { [info exists ::env(CENSUS_NETLIST)] && $::env(CENSUS_NETLIST) != "" } {
  set channel [open $::env(CENSUS_NETLIST)]
  set netlist_masters [dict create]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master name] && $master != "module" } {
      dict set netlist_masters [plain_name $name] $master
    }
  }
  close $channel

  set kept 0
  set swapped 0
  set resized 0
  set gone 0
  set resize_area 0.0
  foreach {name master} $netlist_masters {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if { $inst == "NULL" } {
      set inst [$block findInst $name]
    }
    if { $inst == "NULL" } {
      incr gone
      continue
    }
    set now [[$inst getMaster] getName]
    if { $now == $master } {
      incr kept
    } elseif { [regexp {^DFF} $master] && [regexp {^SDF} $now] } {
      incr swapped
    } else {
      incr resized
      set before [[ord::get_db] findMaster $master]
      set resize_area [expr { $resize_area + [cell_area [$inst getMaster]] - [cell_area $before] }]
    }
  }
  emit [format "Synthesized netlist: %d cells, %d kept, %d flops swapped to scan flops, %d resized (%+.1f um2), %d replaced or removed" \
    [dict size $netlist_masters] $kept $swapped $resized $resize_area $gone]
  emit ""
}

# ============================================================================
# Hold buffers and the endpoints they feed
# ============================================================================
# The hold repair names its buffers hold<N>.
set hold_insts [expr { [dict exists $rows hold] ? [dict get $rows hold] : {} }]
if { [llength $hold_insts] == 0 } {
  fail "the layout holds no hold buffer"
}

proc sink_pin { iterm } {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  set name "[plain_name [$inst getName]]/$pin"
  switch [cell_kind [$inst getMaster]] {
    macro {
      if { [regexp {^w} $pin] } {
        return [list macro_write $name]
      }
      if { [regexp {^r} $pin] } {
        return [list macro_read $name]
      }
    }
    scan_flop {
      if { $pin == "SI" || $pin == "SE" } {
        return [list scan $name]
      }
      return [list register $name]
    }
    plain_flop {
      return [list sync $name]
    }
    clock_gate {
      return [list register $name]
    }
  }
  return [list unknown $name]
}

set sinks_of [dict create]
proc sinks_of { inst } {
  if { [dict exists $::sinks_of $inst] } {
    return [dict get $::sinks_of $inst]
  }
  dict set ::sinks_of $inst {}
  set found [dict create]
  foreach net [output_nets $inst] {
    foreach bterm [$net getBTerms] {
      dict set found [list port [$bterm getName]] 1
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set cell [$load getInst]
      if { [is_sink_cell $cell] } {
        dict set found [sink_pin $load] 1
      } else {
        foreach sink [sinks_of $cell] {
          dict set found $sink 1
        }
      }
    }
  }
  dict set ::sinks_of $inst [dict keys $found]
  return [dict keys $found]
}

# Endpoints of each hold buffer
set buffer_sinks [dict create]
set buffer_area  [dict create]
set sink_kind    [dict create]
foreach inst $hold_insts {
  dict set buffer_area [$inst getName] [cell_area [$inst getMaster]]
  set sinks [sinks_of $inst]
  if { [llength $sinks] == 0 } {
    fail "[$inst getName] feeds no register, macro or port"
  }
  foreach sink $sinks {
    lassign $sink kind name
    if { $kind == "unknown" } {
      fail "[$inst getName] feeds $name, which is no register, macro or port pin"
    }
    dict set sink_kind $name $kind
  }
  dict set buffer_sinks [$inst getName] [lmap sink $sinks { lindex $sink 1 }]
}
if { [llength $failures] > 0 } {
  finish ""
}

# ============================================================================
# Hold slack with and without the hold buffers
# ============================================================================
# Placement estimates on both sides keep the two comparable. A SPEF, if
# given, serves only the layout as it is.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ESTIMATE_RULES_TCL)

proc sink_objects { } {
  set objects {}
  dict for {name kind} $::sink_kind {
    if { $kind == "port" } {
      set object [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    } else {
      set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if { [llength $object] != 1 } {
      fail "the timer has no pin $name"
      continue
    }
    lappend objects $object
  }
  return $objects
}

# Worst hold path per pin
proc worst_hold { objects } {
  set found [dict create]
  set ends [find_timing_paths -path_delay min -to $objects -group_path_count [expr { [llength $objects] + 1 }] \
    -endpoint_path_count 1 -slack_max 1e30]
  foreach end $ends {
    set start [get_property $end startpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock   [get_property $end endpoint_clock]
    dict set found [get_full_name [get_property $end endpoint]] [list [get_property $end slack] \
      [get_property $start is_port] [expr { $start_clock == "" ? "" : [get_name $start_clock] }] \
      [expr { $end_clock == "" ? "" : [get_name $end_clock] }]]
  }
  return $found
}

# Layout as it is
if { [info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) != "" } {
  read_spef $::env(CENSUS_SPEF)
  set repaired_parasitics "SPEF [file tail $::env(CENSUS_SPEF)]"
} else {
  estimate_parasitics -placement
  set repaired_parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set repaired [worst_hold [sink_objects]]

# ----------------------------------------------------------------------------
# Hold buffers removed
# ----------------------------------------------------------------------------
# remove_buffers strips every buffer of the design when its list is empty,
# the clock trees too, so it only runs on a list that was checked. It leaves
# a buffer whose input is a port. Those are bypassed here, keeping the net
# that holds the port.
set names [lmap inst $hold_insts { $inst getName }]
set cells [get_cells -quiet $names]
if { [llength $names] == 0 || [llength $cells] != [llength $names] } {
  fail "the timer finds [llength $cells] of [llength $names] hold buffers"
  finish ""
}
remove_buffers $cells

proc bypass_buffer { inst } {
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $input == "" || $output == "" || $input == "NULL" || $output == "NULL" } {
    return 0
  }
  if { [llength [$input getBTerms]] > 0 && [llength [$output getBTerms]] > 0 } {
    return 0
  }
  if { [llength [$output getBTerms]] > 0 } {
    set keep $output
    set drop $input
  } else {
    set keep $input
    set drop $output
  }
  # Port buffers are dont_touch, and are released just for the move.
  foreach iterm [$drop getITerms] {
    set load [$iterm getInst]
    if { $load != $inst } {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $keep
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  return 1
}

# Buffers left by remove_buffers
set bypassed 0
foreach name $names {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  if { [bypass_buffer $inst] } {
    incr bypassed
  } else {
    fail "hold buffer $name could not be removed"
  }
}
estimate_parasitics -placement
set unrepaired [worst_hold [sink_objects]]

# ============================================================================
# Endpoint classes
# ============================================================================
# A register pin is classed by its worst hold path without the buffers, and
# a buffer by the worst of the endpoints it feeds.
set class_order {scan macro_write macro_read ratio crossing input_port output_port sync}
set class_label [dict create \
  scan        "scan inputs (SI)" \
  macro_write "macro write inputs" \
  macro_read  "macro read inputs" \
  ratio       "clk_cfg and clk_dsp, 1:2" \
  crossing    "other clock crossings" \
  input_port  "input ports" \
  output_port "output ports" \
  sync        "synchronizers"]

# Class of each endpoint
set pin_class [dict create]
dict for {name kind} $sink_kind {
  switch $kind {
    scan        { set class scan }
    macro_write { set class macro_write }
    macro_read  { set class macro_read }
    port        { set class output_port }
    sync        { set class sync }
    register {
      set class "unit [unit_of [lindex [split $name /] 0]]"
      if { [dict exists $unrepaired $name] } {
        lassign [dict get $unrepaired $name] slack from_port start_clock end_clock
        if { $from_port } {
          set class input_port
        } elseif { $start_clock != $end_clock } {
          if { [lsort [list $start_clock $end_clock]] == {clk_cfg clk_dsp} } {
            set class ratio
          } else {
            set class crossing
          }
        }
      }
    }
  }
  dict set pin_class $name $class
}

proc slack_of { table name } {
  if { [dict exists $table $name] } {
    return [lindex [dict get $table $name] 0]
  }
  return ""
}

# Class of each buffer
set class_buffers [dict create]
dict for {buffer sinks} $buffer_sinks {
  set worst ""
  set chosen ""
  foreach name $sinks {
    set slack [slack_of $unrepaired $name]
    if { $chosen == "" || ($slack != "" && ($worst == "" || $slack < $worst)) } {
      set chosen $name
      set worst $slack
    }
  }
  dict lappend class_buffers [dict get $pin_class $chosen] $buffer
}

foreach class [lsort [dict keys $class_buffers]] {
  if { [string match "unit *" $class] } {
    lappend class_order $class
    dict set class_label $class "register to register, [lindex $class 1]"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc buffer_sum { buffers } {
  set area 0.0
  foreach buffer $buffers {
    set area [expr { $area + [dict get $::buffer_area $buffer] }]
  }
  return [list [llength $buffers] $area]
}

proc worst_of { table names } {
  set worst ""
  foreach name $names {
    set slack [slack_of $table $name]
    if { $slack != "" && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text { slack } {
  return [expr { $slack == "" ? "not timed" : [format %.1f $slack] }]
}

proc class_line { label buffers area endpoints unrepaired repaired } {
  emit [format "%-46s %7s %9s %9s %11s %11s" $label $buffers $area $endpoints $unrepaired $repaired]
}

emit "Hold buffers of [file tail $::env(LAYOUT_DESIGN)] by endpoint class, $::env(CENSUS_CORNER) corner"
emit "Worst hold slack in ps of the endpoints that the buffers feed, without the"
emit "buffers (placement estimate) and with them ($repaired_parasitics)."
emit ""
class_line class buffers "area um2" endpoints unrepaired repaired
emit [string repeat - 97]
set sum_buffers 0
set sum_area    0.0
set all_names   {}
foreach class $class_order {
  if { ![dict exists $class_buffers $class] } {
    continue
  }
  lassign [buffer_sum [dict get $class_buffers $class]] buffers area
  set names {}
  dict for {name found} $pin_class {
    if { $found == $class } {
      lappend names $name
    }
  }
  set worst_before [worst_of $unrepaired $names]
  set worst_after  [worst_of $repaired $names]
  class_line [dict get $class_label $class] $buffers [format %.1f $area] [llength $names] \
    [slack_text $worst_before] [slack_text $worst_after]
  if { $worst_before == "" } {
    fail "no endpoint of class '[dict get $class_label $class]' has a hold path"
  }
  incr sum_buffers $buffers
  set sum_area [expr { $sum_area + $area }]
  lappend all_names {*}$names
}
emit [string repeat - 97]
lassign [buffer_sum [dict keys $buffer_area]] hold_count hold_area
class_line "all hold buffers" $sum_buffers [format %.1f $sum_area] [llength $all_names] \
  [slack_text [worst_of $unrepaired $all_names]] [slack_text [worst_of $repaired $all_names]]
emit ""
emit "[llength [dict keys $buffer_sinks]] hold buffers traced, $bypassed of them bypassed by hand after remove_buffers"

# Totals and leftovers
if { $sum_buffers != $hold_count || abs($sum_area - $hold_area) > 0.01 } {
  fail [format "classes hold %d buffers and %.1f um2, the layout %d and %.1f um2" \
    $sum_buffers $sum_area $hold_count $hold_area]
}
foreach name [lsort [dict keys $sink_kind]] {
  if { ![dict exists $pin_class $name] } {
    fail "endpoint $name has no class"
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    fail "hold buffer [$inst getName] is still in the design without buffers"
  }
}
finish [format "%d hold buffers, %.1f um2, in %d classes" $hold_count $hold_area [dict size $class_buffers]]
