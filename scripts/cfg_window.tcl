# ----------------------------------------------------------------------------
# cfg_window.tcl : clk_cfg phase window from the 1:2 paths
# ----------------------------------------------------------------------------
set corner $::env(CFG_CORNER)
set spef   $::env(CFG_SPEF)

foreach lib $::env(CFG_LIBS) {
  read_liberty $lib
}
read_db $::env(CFG_DESIGN)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CFG_SDC)
# Loads set after the parasitics are timed only once these are read again
read_spef $spef

set failures 0
set lines    {}

proc verdict { item passed detail } {
  lappend ::lines [format "%-4s %-28s %s" [expr { $passed ? "PASS" : "FAIL" }] $item $detail]
  if { !$passed } {
    incr ::failures
  }
}

proc finish {} {
  set channel [open $::env(CFG_TABLE) w]
  puts $channel [join $::lines \n]
  close $channel
  puts [join $::lines \n]
  puts "cfg_window: $::failures failed"
  exit [expr { $::failures > 0 }]
}

lappend lines "clk_cfg against clk_dsp, [file tail $::env(CFG_DESIGN)], $corner corner, [file tail $spef] (ps)"
lappend lines ""

# ============================================================================
# Inputs
# ============================================================================

foreach clock { clk_cfg clk_dsp } {
  set defined [expr { [llength [get_clocks -quiet $clock]] == 1 }]
  verdict "clock $clock" $defined "[expr { $defined ? "defined" : "not defined" }] in [file tail $::env(CFG_SDC)]"
}

# A SPEF of another layout leaves the nets unannotated, and the slacks would
# then rest on pin loads alone. Only drivers that reach no load may stay
# without parasitics (unused macro outputs, unloaded adder outputs).
set block [ord::get_db_block]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded_drivers 0
set unknown_drivers 0
foreach line [split $text \n] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  if { [string first / $name] < 0 } {
    set port [$block findBTerm $name]
    if { $port == "NULL" } {
      incr unknown_drivers
    } elseif { [llength [[$port getNet] getITerms]] > 0 } {
      incr loaded_drivers
    }
    continue
  }
  set pin [$block findITerm $name]
  if { $pin == "NULL" } {
    incr unknown_drivers
    continue
  }
  set net [$pin getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach load [$net getITerms] {
    incr loads [$load isInputSignal]
  }
  if { $loads > 0 } {
    incr loaded_drivers
  }
}
verdict "parasitics" [expr { $loaded_drivers == 0 && $unknown_drivers == 0 }] \
  "$loaded_drivers loaded drivers without parasitics, $unknown_drivers not found"

if { $failures > 0 } {
  finish
}

# ============================================================================
# Worst path of each group
# ============================================================================

lappend lines ""
lappend lines [format "%-8s %-8s %-6s %9s  %s" from to check slack endpoint]
set slack_of [dict create]
set missing  0
foreach { from to } { clk_cfg clk_dsp clk_dsp clk_cfg } {
  foreach check { setup hold } delay { max min } {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                 -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      verdict "$from to $to $check" 0 "no timed path"
      incr missing
      continue
    }
    set path     [lindex $paths 0]
    set slack    [get_property $path slack]
    set endpoint [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
    dict set slack_of $from $check $slack
    lappend lines [format "%-8s %-8s %-6s %9.1f  %s" $from $to $check $slack $endpoint]
  }
}

if { $missing > 0 } {
  finish
}

# ============================================================================
# Window of clk_cfg arrival
# ============================================================================

# A phase shift of clk_cfg at its pin moves every slack of a group by the
# shift. A late clk_cfg takes from the setup of clk_cfg to clk_dsp and from
# the hold of clk_dsp to clk_cfg, and an early one from the other two.
set late_first   [dict get $slack_of clk_cfg setup]
set late_second  [dict get $slack_of clk_dsp hold]
set early_first  [dict get $slack_of clk_cfg hold]
set early_second [dict get $slack_of clk_dsp setup]
set late  [expr { min($late_first, $late_second) }]
set early [expr { min($early_first, $early_second) }]
set late_bound  [expr { $late_first <= $late_second ? "setup clk_cfg to clk_dsp" : "hold clk_dsp to clk_cfg" }]
set early_bound [expr { $early_first <= $early_second ? "hold clk_cfg to clk_dsp" : "setup clk_dsp to clk_cfg" }]

lappend lines ""
lappend lines [format "clk_cfg at its pin may be %.1f ps early (%s)" $early $early_bound]
lappend lines [format "clk_cfg at its pin may be %.1f ps late (%s)" $late $late_bound]

# Worst of every path, to compare the session with sign-off
set worst_setup [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
set worst_hold  [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
lappend lines [format "Worst of all paths: setup %.1f, hold %.1f" \
  [tcl::mathfunc::min {*}[lmap path $worst_setup { get_property $path slack }]] \
  [tcl::mathfunc::min {*}[lmap path $worst_hold { get_property $path slack }]]]
lappend lines ""

verdict "window" [expr { $early >= 0.0 && $late >= 0.0 }] [format "%.1f ps early to %.1f ps late" $early $late]
finish
