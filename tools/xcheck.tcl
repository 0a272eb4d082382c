# ----------------------------------------------------------------------------
# xcheck.tcl : four-state reset check of rxdf in poppy
# ----------------------------------------------------------------------------
# Run from the repository root: tclsh tools/xcheck.tcl ?fault?
# "fault" holds every reset pin unknown, which the check must report.

package require json

set mode [lindex $argv 0]

# A patched copy of the sources stands in XCHECK_SOURCE
set source .
set work build/xcheck
if {[info exists env(XCHECK_SOURCE)] && $env(XCHECK_SOURCE) ne "."} {
  set source $env(XCHECK_SOURCE)
  set work build/xcheck-[file tail [file dirname $source]]
}
file mkdir $work

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set design [json::json2dict [read [open $source/design.json]]]
set files [dict get $design files]
# The kit clock gate has no model of its own in the kit's Verilog
set macros [lmap model [lsort [glob -nocomplain $source/rtl/macros/*.sv]] {string range $model [string length $source/] end}]
foreach model [concat tb/ICGx1_ASAP7_75t_L.sv $macros] {
  if {$model ni $files} {
    set files [linsert $files 0 $model]
  }
}
lappend files tb/rxdf_xcheck_tb.sv
set files [lmap file $files {file join $source $file}]

set list_file $work/files.f
set handle [open $list_file w]
puts $handle [join $files \n]
close $handle

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The design's assertions are left out: before the reset synchronizers
# settle their disable term is unknown, and the bench runs check them.
set command [list poppy sim -f $list_file --top rxdf_xcheck_tb --seed 1 --no-assert]
if {$mode eq "fault"} {
  lappend command +reset_x
  set log $work/xcheck_fault.log
} else {
  set log $work/xcheck.log
}

set status [catch {exec {*}$command >& $log} result]
set text [read [open $log]]
foreach line [split $text \n] {
  if {[string match "XCHECK*" $line] || [string match "ERROR*" $line]} {
    puts $line
  }
}

if {$status != 0 || ![string match "*XCHECK PASS*" $text]} {
  puts "four-state reset check failed, see $log"
  exit 1
}
puts "four-state reset check passed"
