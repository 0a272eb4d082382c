# ----------------------------------------------------------------------------
# power_census.tcl : power by cell group and VT, with enable activity
# ----------------------------------------------------------------------------
set lines    {}
set failures {}

proc emit { line } {
  lappend ::lines $line
  puts $line
}

proc fail { message } {
  lappend ::failures $message
}

# Failures or verdict, then the table and exit
proc finish { verdict } {
  foreach message $::failures {
    emit "FAIL power census: $message"
  }
  if { [llength $::failures] == 0 } {
    emit "PASS power census: $verdict"
  }
  if { [info exists ::env(POWER_TABLE)] && $::env(POWER_TABLE) != "" } {
    file mkdir [file dirname $::env(POWER_TABLE)]
    set channel [open $::env(POWER_TABLE) w]
    puts $channel [join $::lines \n]
    close $channel
  }
  exit [expr { [llength $::failures] > 0 }]
}

proc stop { message } {
  fail $message
  finish ""
}

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

proc milliwatts { watts } {
  return [format %10.3f [expr { 1000.0 * $watts }]]
}

proc add_power { sum values } {
  return [lmap a $sum b $values { expr { $a + $b } }]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name { POWER_CORNER POWER_LIBS POWER_DESIGN POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_TABLE } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    stop "$name is not set"
  }
}
set corner $::env(POWER_CORNER)
if { $corner ni { TT SS FF } } {
  stop "POWER_CORNER is $corner, not TT, SS or FF"
}
set design   $::env(POWER_DESIGN)
set spef     $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)

set inputs [list {*}$::env(POWER_LIBS) $design $spef $::env(POWER_SDC) {*}$activity]
if { [file extension $design] == ".def" } {
  if { ![info exists ::env(POWER_LEF)] || [string trim $::env(POWER_LEF)] == "" } {
    stop "POWER_LEF is not set, and $design is a DEF"
  }
  lappend inputs {*}$::env(POWER_LEF)
}

# Sign-off's instance table is at TT, so it is compared at TT alone.
set instance_table ""
if { [info exists ::env(POWER_INSTANCES)] && [string trim $::env(POWER_INSTANCES)] != "" } {
  set instance_table $::env(POWER_INSTANCES)
}
if { $corner == "TT" } {
  if { $instance_table == "" } {
    stop "POWER_INSTANCES is not set, and the TT total is compared with it"
  }
  lappend inputs $instance_table
}

foreach file $inputs {
  if { ![file isfile $file] || ![file readable $file] } {
    stop "no readable file $file"
  }
}

# ----------------------------------------------------------------------------
# Sign-off's instance table
# ----------------------------------------------------------------------------
set number_pattern {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
set table_header   "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set signoff_power  [dict create]
if { $corner == "TT" } {
  set channel [open $instance_table]
  set number     0
  set has_header 0
  set unread     {}
  while { [gets $channel line] >= 0 } {
    incr number
    if { [string match "#*" $line] } {
      continue
    }
    if { !$has_header } {
      if { $line != $table_header } {
        lappend unread "line $number is not the header"
      }
      set has_header 1
      continue
    }
    set fields [split $line \t]
    set values [lrange $fields 2 end]
    set parsed [expr { [llength $fields] == 6 && [lindex $fields 0] != "" }]
    foreach value $values {
      set parsed [expr { $parsed && [regexp $number_pattern $value] }]
    }
    if { !$parsed || [dict exists $signoff_power [lindex $fields 0]] } {
      lappend unread "line $number: [string range $line 0 79]"
      continue
    }
    dict set signoff_power [lindex $fields 0] $values
  }
  close $channel
  if { !$has_header } {
    lappend unread "no header"
  }
  foreach message [lrange $unread 0 4] {
    fail "[file tail $instance_table] $message"
  }
  if { [llength $unread] > 5 } {
    fail "[file tail $instance_table] has [expr { [llength $unread] - 5 }] more unreadable lines"
  }
  if { [llength $unread] > 0 } {
    finish ""
  }
}

# ----------------------------------------------------------------------------
# Liberty headers
# ----------------------------------------------------------------------------
proc liberty_header { file } {
  set channel [open $file]
  if { [file extension $file] == ".gz" } {
    zlib push gunzip $channel
  }
  set header [dict create]
  set count 0
  while { [dict size $header] < 3 && [incr count] < 500 && [gets $channel line] >= 0 } {
    if { [regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
      dict set header library $name
    }
    if { [regexp {^\s*nom_(temperature|voltage)\s*:\s*([-0-9.eE+]+)} $line -> key value] } {
      dict set header $key [expr { double($value) }]
    }
  }
  close $channel
  return $header
}

set liberty_of [dict create]
foreach file $::env(POWER_LIBS) {
  set header [liberty_header $file]
  foreach key { library temperature voltage } {
    if { ![dict exists $header $key] } {
      stop "no $key in the header of [file tail $file]"
    }
  }
  dict set liberty_of [dict get $header library] $header
  dict set liberty_of [dict get $header library] file $file
}

# ============================================================================
# Libraries, layout, parasitics and constraints
# ============================================================================

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
# A database of another program's schema is given as its DEF
if { [file extension $design] == ".def" } {
  foreach lef $::env(POWER_LEF) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# A SPEF of another layout leaves most drivers without parasitics. Tie cells
# and unloaded outputs account for a few, and every spare cell for one.
with_output_to_variable text { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] } {
  stop "no count of unannotated drivers from the timer"
}
set net_count [llength [$block getNets]]
set spare_count 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spare_count
  }
}
if { $unannotated - $spare_count > 0.01 * $net_count } {
  stop "$unannotated drivers of $net_count nets have no parasitics from [file tail $spef]"
}

# ============================================================================
# Activity
# ============================================================================

# The activity file fills an array in namespace so and applies it through the
# timer's low-level setters of pin and port activity. This timer has only
# set_power_activity, so the setters are defined on it here. The file counts
# transitions per second and -density counts them per time unit.
namespace eval ::so {}
set time_unit [sta::time_ui_sta 1.0]
if { [info commands ::sta::set_power_pin_activity] == "" } {
  proc ::sta::set_power_pin_activity { pin density duty } {
    set_power_activity -pins $pin -density [expr { $density * $::time_unit }] -duty $duty
  }
}
if { [info commands ::sta::set_power_input_port_activity] == "" } {
  proc ::sta::set_power_input_port_activity { port density duty } {
    set_power_activity -input_ports $port -density [expr { $density * $::time_unit }] -duty $duty
  }
}
if { [catch { source [lindex $activity 0] } message] } {
  stop "[file tail [lindex $activity 0]] could not be applied: $message"
}

# Files after the first amend it. Each sets a few entries of the array and
# has no closing loop, so its entries are applied here, and an entry that
# names no pin or port fails.
foreach file [lrange $activity 1 end] {
  set previous [array get ::so::activity]
  array unset ::so::activity
  if { [catch { source $file } message] } {
    stop "[file tail $file] could not be read: $message"
  }
  set amended [array get ::so::activity]
  array set ::so::activity $previous
  array set ::so::activity $amended

  set unmatched [dict create {*}$amended]
  foreach {objects setter} [list [get_pins -hierarchical *] ::sta::set_power_pin_activity \
                                 [get_ports *] ::sta::set_power_input_port_activity] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if { [dict exists $unmatched $name] } {
        if { [catch { $setter $object {*}[dict get $unmatched $name] } message] } {
          fail "[file tail $file] sets $name, which could not be applied: $message"
        }
        dict unset unmatched $name
      }
    }
  }
  foreach name [dict keys $unmatched] {
    fail "[file tail $file] sets $name, which is no pin or port of the design"
  }
}

# Pins counted as sign-off counts them: signal pins of cells with a Liberty
# view that are connected to a net. Pins on a clock network ahead of the gates
# keep their clock's activity whatever is set on them, so they count as not
# annotated.
set required_share 95.0
set pin_activity [dict create]
set origins   [dict create]
set counted   0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if { [$pin is_pwr_gnd] || [$pin net] == "NULL" || [[$pin instance] liberty_cell] == "NULL" } {
    continue
  }
  set value [get_property $pin activity]
  dict set pin_activity [plain_name [get_full_name $pin]] $value
  incr counted
  if { [lindex $value 2] == "user" } {
    incr annotated
  } else {
    dict incr origins [lindex $value 2]
  }
}
set share [expr { $counted == 0 ? 0.0 : 100.0 * $annotated / $counted }]

set periods [lmap clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  format "%s %.1f ps" $clock [get_property [get_clocks $clock] period]
}]
emit "Power of [file tail $design] at $corner, [file tail $spef], [join [lmap file $activity { file tail $file }] { + }]"
emit "Clocks of [file tail $::env(POWER_SDC)]: [join $periods {, }]"
emit [format "Activity: %d of %d pins from the file (%.2f%%)" $annotated $counted $share]
dict for {origin count} $origins {
  emit "  $count pins take their activity from: $origin"
}
if { $share < $required_share } {
  stop [format "only %.2f%% of the pins have their activity from [file tail [lindex $activity 0]], %.0f%% needed" \
    $share $required_share]
}

# ============================================================================
# Clock trees
# ============================================================================

proc cell_role { master } {
  set name [$master getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} $name] } {
    return buffer
  }
  if { [regexp {^ICG} $name] } {
    return gate
  }
  if { [regexp {^DFFHQN} $name] } {
    return synchronizer
  }
  if { [regexp {^(SDF|DFF)} $name] } {
    return flop
  }
  return other
}

# Each clock is walked from its port through buffers, inverters and clock
# gates. Levels count the buffers and inverters from the port, and a gate
# takes none. Every cell reached keeps the nearest gate above it.
set tree_level [dict create]
set behind     [dict create]
set clock_of   [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      stop "clock [get_name $clock] has no port net"
    }
    set queue [list [list [$port getNet] 0 ""]]
    while { [llength $queue] > 0 } {
      set queue [lassign $queue item]
      lassign $item net level gate
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set name [plain_name [$inst getName]]
        set role [cell_role [$inst getMaster]]
        if { [dict exists $clock_of $name] } {
          continue
        }
        if { $role == "gate" && [[$iterm getMTerm] getName] != "CLK" } {
          continue
        }
        dict set clock_of $name [get_name $clock]
        dict set behind $name $gate
        if { $role == "buffer" } {
          set next_level [expr { $level + 1 }]
          set next_gate  $gate
          dict set tree_level $name $next_level
        } elseif { $role == "gate" } {
          set next_level $level
          set next_gate  $name
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [list [$output getNet] $next_level $next_gate]
          }
        }
      }
    }
  }
}

# ============================================================================
# Groups
# ============================================================================

# The compactor holds five units of the plan, so its names give two levels.
proc unit_of { name } {
  set parts [split $name .]
  if { [lindex $parts 0] == "u_compactor" && [llength $parts] > 2 } {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# Group names, with their class and sort key
proc group_of { name master } {
  set role [cell_role $master]
  set cell [$master getName]
  if { $role == "macro" } {
    return [list "macro $name" macros "0 $name"]
  }
  if { [regexp {^(FILLER|DECAP|TAPCELL)} $cell] } {
    return [list "filler, decap and tap cells" physical 9]
  }
  if { [regexp {^spare_} $name] } {
    return [list "spare cells" spares "8 s"]
  }
  if { $role == "gate" } {
    # The clock gate wrapper names its cell u_icg.
    if { [regexp {\.u_icg$} $name] } {
      return [list "clock gates, register groups" gates "2 a"]
    }
    return [list "clock gates, other" gates "2 b"]
  }
  if { [dict exists $::tree_level $name] } {
    set level [dict get $::tree_level $name]
    if { [dict get $::behind $name] != "" } {
      return [list "clock tree level $level, behind a gate" tree [format "1 %02d b" $level]]
    }
    return [list "clock tree level $level" tree [format "1 %02d a" $level]]
  }
  if { $role == "synchronizer" } {
    return [list "synchronizers" synchronizers 5]
  }
  if { $role == "flop" } {
    if { ![dict exists $::clock_of $name] } {
      fail "flop $name is on no clock tree"
      return [list "flops off the clock trees" free "4 z"]
    }
    set unit [unit_of $name]
    if { [dict get $::behind $name] != "" } {
      return [list "flops $unit, gated" gated "3 $unit"]
    }
    return [list "flops $unit, free" free "4 $unit"]
  }
  if { [regexp {^port_buffer_} $name] } {
    return [list "port buffers" port_buffers 7]
  }
  # As the hold-fix count takes them: repair's hold<N> and every delay cell
  if { [regexp {^hold[0-9]+$} $name] || [regexp {^HB[0-9]} $cell] } {
    return [list "hold buffers" hold 6]
  }
  return [list "combinational" combinational 8]
}

set class_labels {
  macros        "macros"
  tree          "clock tree buffers"
  gates         "clock gates"
  gated         "flops behind a gate"
  free          "free flops"
  synchronizers "synchronizers"
  hold          "hold buffers"
  port_buffers  "port buffers"
  combinational "combinational"
  spares        "spare cells"
  physical      "filler, decap and tap cells"
}

set zero          {0.0 0.0 0.0 0.0}
set group_power   [dict create]
set group_count   [dict create]
set group_key     [dict create]
set group_class   [dict create]
set group_signoff [dict create]
set class_power   [dict create]
set class_count   [dict create]
set class_signoff [dict create]
set vt_power      [dict create]
set vt_count      [dict create]
set power_of      [dict create]
set master_of     [dict create]
set total         $zero

# Groups listed even when empty
foreach {group class key} {
  "clock gates, register groups" gates         "2 a"
  "clock gates, other"           gates         "2 b"
  "synchronizers"                synchronizers 5
  "hold buffers"                 hold          6
  "port buffers"                 port_buffers  7
} {
  dict set group_power   $group $zero
  dict set group_count   $group 0
  dict set group_key     $group $key
  dict set group_class   $group $class
  dict set group_signoff $group 0.0
}
set signoff_total 0.0
set table_missing 0
foreach inst [sta::network_leaf_instances] {
  set name   [plain_name [get_full_name $inst]]
  set odb    [$block findInst [get_full_name $inst]]
  if { $odb == "NULL" } {
    stop "instance $name of the timer is not in the layout"
  }
  set master [$odb getMaster]
  set values [sta::instance_power $inst $scene]
  dict set power_of  $name $values
  dict set master_of $name [$master getName]
  lassign [group_of $name $master] group class key

  foreach {sums counts item} [list group_power group_count $group class_power class_count $class] {
    if { ![dict exists [set $sums] $item] } {
      dict set $sums   $item $zero
      dict set $counts $item 0
    }
    dict set $sums $item [add_power [dict get [set $sums] $item] $values]
    dict incr $counts $item
  }
  dict set group_key   $group $key
  dict set group_class $group $class
  set total [add_power $total $values]

  if { $class != "physical" } {
    set vt none
    if { [$master isBlock] } {
      set vt macro
    } else {
      regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt
    }
    if { ![dict exists $vt_power $vt] } {
      dict set vt_power $vt $zero
      dict set vt_count $vt 0
    }
    dict set vt_power $vt [add_power [dict get $vt_power $vt] $values]
    dict incr vt_count $vt
  }

  if { $corner == "TT" } {
    if { [dict exists $signoff_power $name] } {
      set figure [lindex [dict get $signoff_power $name] 3]
      dict set signoff_power $name {}
    } else {
      set figure 0.0
      incr table_missing
    }
    set signoff_total [expr { $signoff_total + $figure }]
    dict set group_signoff $group [expr { ([dict exists $group_signoff $group] ? [dict get $group_signoff $group] : 0.0) + $figure }]
    dict set class_signoff $class [expr { ([dict exists $class_signoff $class] ? [dict get $class_signoff $class] : 0.0) + $figure }]
  }
}

# ============================================================================
# Power by group and by VT
# ============================================================================

proc power_header { label } {
  set line [format "%-46s %6s %10s %10s %10s %10s %6s" $label cells internal switching leakage total share]
  if { $::corner == "TT" } {
    append line [format " %10s" sign-off]
  }
  emit $line
  emit [string repeat - [string length $line]]
}

proc power_row { label count values { signoff "" } } {
  lassign $values internal switching leakage power
  set share [expr { [lindex $::total 3] == 0.0 ? 0.0 : 100.0 * $power / [lindex $::total 3] }]
  set line [format "%-46s %6d %s %s %s %s %5.1f%%" $label $count \
    [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $power] $share]
  if { $signoff != "" } {
    append line " [milliwatts $signoff]"
  }
  emit $line
}

proc signoff_of { sums item } {
  if { $::corner != "TT" } {
    return ""
  }
  return [dict get $sums $item]
}

set cell_count [llength [dict keys $power_of]]
emit ""
emit "Power by group, mW, from the timer's power of each instance ($cell_count leaf instances)"
emit ""
power_header group
set groups [lsort -command { apply {{a b} {
  string compare [dict get $::group_key $a] [dict get $::group_key $b]
}} } [dict keys $group_power]]
foreach group $groups {
  power_row $group [dict get $group_count $group] [dict get $group_power $group] [signoff_of $group_signoff $group]
}

emit ""
emit "Power by class, mW"
emit ""
power_header class
set standard_cells $zero
set standard_count 0
foreach {class label} $class_labels {
  if { ![dict exists $class_power $class] } {
    continue
  }
  power_row $label [dict get $class_count $class] [dict get $class_power $class] [signoff_of $class_signoff $class]
  if { $class ni { macros physical } } {
    set standard_cells [add_power $standard_cells [dict get $class_power $class]]
    incr standard_count [dict get $class_count $class]
  }
}
emit [string repeat - 46]
power_row "standard cells" $standard_count $standard_cells
power_row "block" $cell_count $total [expr { $corner == "TT" ? $signoff_total : "" }]

emit ""
emit "Power by VT, mW (filler, decap and tap cells left out)"
emit ""
power_header VT
foreach {vt label} { SL SLVT L LVT R RVT macro macros none "no VT suffix" } {
  if { [dict exists $vt_power $vt] } {
    power_row $label [dict get $vt_count $vt] [dict get $vt_power $vt]
  }
}

# The timer's own sum over the design must be the sum of its instances.
set design_total [lindex [sta::design_power $scene] 3]
if { abs($design_total - [lindex $total 3]) > 1e-4 * abs($design_total) } {
  fail [format "the instances sum to %.3f mW, the timer's design total is %.3f mW" \
    [expr { 1000.0 * [lindex $total 3] }] [expr { 1000.0 * $design_total }]]
}

# ============================================================================
# Enables
# ============================================================================

proc duty_of { pin } {
  if { ![dict exists $::pin_activity $pin] } {
    fail "no activity on $pin"
    return 0.0
  }
  return [lindex [dict get $::pin_activity $pin] 1]
}

proc density_of { pin } {
  if { ![dict exists $::pin_activity $pin] } {
    fail "no activity on $pin"
    return 0.0
  }
  return [lindex [dict get $::pin_activity $pin] 0]
}

# ----------------------------------------------------------------------------
# Macro ports
# ----------------------------------------------------------------------------
emit ""
emit "Macro port enables, share of the time high"
emit ""
emit [format "%-46s %8s %8s %10s" macro wen_in ren_in "total mW"]
emit [string repeat - 75]
set macros {}
foreach {name master} $master_of {
  if { [cell_role [[ord::get_db] findMaster $master]] == "macro" } {
    lappend macros $name
  }
}
set macros [lsort $macros]
foreach name $macros {
  emit [format "%-46s %8.4f %8.4f %s" $name [duty_of $name/wen_in] [duty_of $name/ren_in] \
    [milliwatts [lindex [dict get $power_of $name] 3]]]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Behind a gate: its flops, and the power of the gate, its tree and its flops
set gate_flops [dict create]
set gate_power [dict create]
foreach {name gate} $behind {
  if { $gate == "" } {
    continue
  }
  dict incr gate_flops $gate [expr { [cell_role [[ord::get_db] findMaster [dict get $master_of $name]]] == "flop" }]
  dict set gate_power $gate [expr { ([dict exists $gate_power $gate] ? [dict get $gate_power $gate] : 0.0) \
    + [lindex [dict get $power_of $name] 3] }]
}

set gates_of_unit [dict create]
foreach name [lsort -dictionary [dict keys $master_of]] {
  if { [cell_role [[ord::get_db] findMaster [dict get $master_of $name]]] == "gate" } {
    dict lappend gates_of_unit [unit_of $name] $name
  }
}
emit ""
emit "Clock gate enables (ENA), share of the time high, by unit"
emit ""
emit [format "%-74s %8s %6s %10s" "gate" ENA flops "behind mW"]
emit [string repeat - 101]
foreach unit [lsort [dict keys $gates_of_unit]] {
  set duties {}
  foreach gate [dict get $gates_of_unit $unit] {
    lappend duties [duty_of $gate/ENA]
  }
  set mean [expr { [tcl::mathop::+ {*}$duties] / [llength $duties] }]
  emit [format "%-74s %8.4f   mean of %d, %.4f to %.4f" $unit $mean [llength $duties] \
    [tcl::mathfunc::min {*}$duties] [tcl::mathfunc::max {*}$duties]]
  foreach gate [dict get $gates_of_unit $unit] duty $duties {
    set flops [expr { [dict exists $gate_flops $gate] ? [dict get $gate_flops $gate] : 0 }]
    set power [expr { [dict exists $gate_power $gate] ? [dict get $gate_power $gate] : 0.0 }]
    set power [expr { $power + [lindex [dict get $power_of $gate] 3] }]
    emit [format "  %-72s %8.4f %6d %s" $gate $duty $flops [milliwatts $power]]
  }
}

# ============================================================================
# Gated register file clocks
# ============================================================================

# A gated clock pin toggles twice in every cycle in which its gate's ENA is
# high. The figures are taken from the activity file itself, because the
# timer rounds a duty to three decimals and the queue enables are high less
# than 0.1% of the time.
proc file_activity { pin } {
  set name [string map {/ .} $pin]
  if { ![info exists ::so::activity($name)] } {
    fail "no activity for $pin in the activity file"
    return {}
  }
  set value $::so::activity($name)
  if { [llength $value] != 2 || ![string is double -strict [lindex $value 0]] \
         || ![string is double -strict [lindex $value 1]] } {
    fail "activity of $pin is not a density and a duty: $value"
    return {}
  }
  return $value
}

# ENA comes from registers and the activity counts no glitches, so its duty is the share of enabled cycles and 2% is ample.
set gate_tolerance 2.0

set register_files {}
foreach inst [$block getInsts] {
  if { [string match fakeregfile* [[$inst getMaster] getName]] } {
    lappend register_files $inst
  }
}
set register_files [lsort -command { apply {{a b} {
  string compare [$a getName] [$b getName]
}} } $register_files]
if { [llength $register_files] == 0 } {
  fail "no register file in [file tail $design]"
}

# Driver of each clock pin, past any buffers and inverters
set gated_pins {}
set free_pins  {}
foreach inst $register_files {
  foreach port { wclk rclk } {
    set pin [plain_name [$inst getName]]/$port
    set iterm [$inst findITerm $port]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      fail "$pin is missing or not connected"
      continue
    }
    set net    [$iterm getNet]
    set driver ""
    set gate   ""
    while { 1 } {
      set outputs {}
      foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
          lappend outputs $term
        }
      }
      if { [llength $outputs] == 0 && [llength [$net getBTerms]] == 1 } {
        set driver "port [[lindex [$net getBTerms] 0] getName]"
        break
      }
      if { [llength $outputs] != 1 } {
        fail "$pin is reached from net [plain_name [$net getName]], which has [llength $outputs] drivers"
        set driver ""
        break
      }
      set cell   [[lindex $outputs 0] getInst]
      set output [[[lindex $outputs 0] getMTerm] getName]
      set driver [plain_name [$cell getName]]/$output
      set role   [cell_role [$cell getMaster]]
      if { $role == "gate" && $output == "GCLK" } {
        set gate [plain_name [$cell getName]]
      }
      if { $role != "buffer" } {
        break
      }
      set inputs {}
      foreach term [$cell getITerms] {
        if { [$term isInputSignal] && [$term getNet] != "NULL" } {
          lappend inputs $term
        }
      }
      if { [llength $inputs] != 1 } {
        fail "$pin is reached through $driver, which has [llength $inputs] connected inputs"
        set driver ""
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if { $gate != "" } {
      lappend gated_pins [list $pin $gate]
    } elseif { $driver != "" } {
      lappend free_pins [list $pin $driver]
    }
  }
}

emit ""
emit "Gated register file clocks, toggle rate against 2 x ENA duty x clock frequency"
emit [format "(millions of transitions per second, tolerance %.1f%%)" $gate_tolerance]
emit ""
if { [llength $gated_pins] == 0 } {
  emit "No register file clock pin is driven by a clock gate, so the rule does not apply."
} else {
  set row_format "%-40s %9s %10s %10s %9s"
  emit [format $row_format pin "ENA duty" expected measured error]
  emit [string repeat - 82]
  set worst    0.0
  set compared 0
  foreach row $gated_pins {
    lassign $row pin gate
    set enable   [file_activity $gate/ENA]
    set clock    [file_activity $gate/CLK]
    set measured [file_activity $pin]
    if { $enable == {} || $clock == {} || $measured == {} } {
      emit [format $row_format $pin - - - -]
      continue
    }
    set frequency [expr { [lindex $clock 0] / 2.0 }]
    if { $frequency <= 0.0 } {
      fail "$gate/CLK does not toggle in the activity"
      emit [format $row_format $pin - - - -]
      continue
    }
    set duty     [lindex $enable 1]
    set expected [expr { 2.0 * $duty * $frequency }]
    set rate     [lindex $measured 0]
    if { $expected > 0.0 } {
      set error [expr { 100.0 * ($rate - $expected) / $expected }]
    } else {
      set error [expr { $rate == 0.0 ? 0.0 : Inf }]
    }
    emit [format "%-40s %9.6f %10.3f %10.3f %+8.3f%%" $pin $duty \
      [expr { 1e-6 * $expected }] [expr { 1e-6 * $rate }] $error]
    incr compared
    if { abs($error) > abs($worst) } {
      set worst $error
    }
    if { abs($error) > $gate_tolerance } {
      fail [format "%s toggles at %.3f M/s against %.3f M/s from %s/ENA (%+.3f%%, tolerance %.1f%%)" \
        $pin [expr { 1e-6 * $rate }] [expr { 1e-6 * $expected }] $gate $error $gate_tolerance]
    }
  }
  foreach row $free_pins {
    emit [format "%-40s driven by %s, not a clock gate" {*}$row]
  }
  emit [format "Worst error %+.3f%% over %d of %d gated pins" $worst $compared [llength $gated_pins]]
}

# ============================================================================
# Free register groups
# ============================================================================

# A flop's output changes at most once a cycle, so its transitions over its
# clock's cycles give the share of cycles in which it changed. The group's
# highest share is the least share of cycles in which the register changed.
set register_flops [dict create]
foreach {name master} $master_of {
  if { [cell_role [[ord::get_db] findMaster $master]] != "flop" || ![dict exists $behind $name] \
         || [dict get $behind $name] != "" } {
    continue
  }
  regsub {\$_.*$} $name "" register
  regsub {\[[0-9]+\]$} $register "" register
  dict lappend register_flops $register $name
}

set register_rows {}
foreach {register flops} $register_flops {
  set rates {}
  set power 0.0
  foreach flop $flops {
    set clock_density [density_of $flop/CLK]
    set output_density 0.0
    foreach pin { Q QN } {
      if { [dict exists $pin_activity $flop/$pin] } {
        set output_density [expr { $output_density + [density_of $flop/$pin] }]
      }
    }
    if { $clock_density <= 0.0 } {
      fail "no clock activity on $flop/CLK"
      continue
    }
    lappend rates [expr { $output_density / ($clock_density / 2.0) }]
    set power [expr { $power + [lindex [dict get $power_of $flop] 3] }]
  }
  if { [llength $rates] == 0 } {
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$rates] / [llength $rates] }]
  set clock [dict get $clock_of [lindex $flops 0]]
  lappend register_rows [list $register [llength $flops] $clock $mean [tcl::mathfunc::max {*}$rates] $power]
}
set register_rows [lsort -real -decreasing -index 5 $register_rows]
set register_rows [lsort -real -index 4 [lsort -real -index 3 $register_rows]]

set free_total 0
foreach row $register_rows {
  incr free_total [lindex $row 1]
}
emit ""
emit "Free register groups, share of clock cycles in which Q changed, lowest first, then by power"
emit "([llength $register_rows] groups, $free_total flops)"
emit ""
emit [format "%-66s %5s %-8s %8s %8s %10s" register flops clock mean highest "total mW"]
emit [string repeat - 110]
foreach row $register_rows {
  lassign $row register count clock mean highest power
  emit [format "%-66s %5d %-8s %8.5f %8.5f %s" $register $count $clock $mean $highest [milliwatts $power]]
}

# ============================================================================
# Corner
# ============================================================================

emit ""
set macro_libraries {}
foreach name $macros {
  set lib_cell [lindex [get_lib_cells -quiet */[dict get $master_of $name]] 0]
  if { $lib_cell == "" } {
    fail "no Liberty cell for macro $name"
    continue
  }
  set library [get_name [get_property $lib_cell library]]
  if { $library ni $macro_libraries } {
    lappend macro_libraries $library
  }
}
set conditions [dict create]
dict for {library header} $liberty_of {
  if { $library ni $macro_libraries } {
    dict lappend conditions [format "%g C, %g V" [dict get $header temperature] [dict get $header voltage]] $library
  }
}
dict for {condition libraries} $conditions {
  emit "Standard-cell Liberty at $condition: [llength $libraries] files"
}
if { [dict size $conditions] != 1 } {
  fail "the standard-cell Libertys are of [dict size $conditions] different conditions"
}
foreach library $macro_libraries {
  set header [dict get $liberty_of $library]
  emit [format "Macro Liberty %s is typical only (%g C, %g V) and stands in at %s" \
    [file tail [dict get $header file]] [dict get $header temperature] [dict get $header voltage] $corner]
}

set macro_power [expr { [dict exists $class_power macros] ? [dict get $class_power macros] : $zero }]
emit [format "Standard cells %.3f mW, macros %.3f mW, block %.3f mW at %s" \
  [expr { 1000.0 * [lindex $standard_cells 3] }] [expr { 1000.0 * [lindex $macro_power 3] }] \
  [expr { 1000.0 * [lindex $total 3] }] $corner]

# Leakage of the slow corner
if { $corner == "SS" } {
  set temperatures {}
  dict for {library header} $liberty_of {
    if { $library ni $macro_libraries } {
      lappend temperatures [dict get $header temperature]
    }
  }
  set temperatures [lsort -unique $temperatures]
  set leakage [expr { 1000.0 * [lindex $standard_cells 2] }]
  set macro_leakage [expr { 1000.0 * [lindex $macro_power 2] }]
  if { $temperatures == {100.0} } {
    emit [format "Leakage at SS, 100 C (nom_temperature 100): standard cells %.3f mW" $leakage]
  } else {
    emit [format "Leakage at SS, at the Liberty's nom_temperature %s C, not 100 C: standard cells %.3f mW" \
      [join $temperatures /] $leakage]
  }
  emit [format "Leakage of the macros from their typical Liberty: %.3f mW" $macro_leakage]
}

# Sign-off's typical figure
if { $corner == "TT" } {
  set missing_here 0
  dict for {name values} $signoff_power {
    if { $values != {} } {
      incr missing_here
    }
  }
  if { $table_missing > 0 || $missing_here > 0 } {
    fail "$table_missing instances are not in [file tail $instance_table], $missing_here of it are not in the layout"
  }
  set ours [expr { 1000.0 * [lindex $total 3] }]
  set theirs [expr { 1000.0 * $signoff_total }]
  set difference [expr { $theirs == 0.0 ? 100.0 : 100.0 * ($ours - $theirs) / $theirs }]
  emit [format "Total at TT %.3f mW, sign-off's table %.3f mW, %+.3f%%" $ours $theirs $difference]
  if { abs($difference) > 0.5 } {
    fail [format "the TT total differs from sign-off's by %+.3f%%, more than 0.5%%" $difference]
  }
}

emit ""
finish [format "%.3f mW at %s, %.2f%% of the pins annotated" [expr { 1000.0 * [lindex $total 3] }] $corner $share]
