# ----------------------------------------------------------------------------
# run_sync.tcl : reset runs with the random-delay synchronizer model
# ----------------------------------------------------------------------------
# Run from the repository root: tclsh tests/sync/run_sync.tcl ?seeds?

package require json

set seeds [expr {[llength $argv] > 0 ? [lindex $argv 0] : 4}]
set work build/sync
file mkdir $work

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set design_file design.json
if {[info exists env(DESIGN_JSON)]} {
  set design_file $env(DESIGN_JSON)
}
set design [json::json2dict [read [open $design_file]]]
set bench [dict get $design bench]
set files {tb/ICGx1_ASAP7_75t_L.sv}
foreach model [lsort [glob -nocomplain rtl/macros/*.sv]] {
  lappend files $model
}
foreach source [dict get $design files] {
  if {$source eq "rtl/rxdf_sync.sv"} {
    set source tests/sync/rxdf_sync.sv
  }
  if {$source ni $files} {
    lappend files $source
  }
}
foreach source [dict get $bench files] {
  lappend files $source
}

exec verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Itb \
  --top-module [dict get $bench top] -Mdir $work/obj -o rxdf_sync_tb \
  {*}$files >& $work/build.log

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every reset run of the bench, with its seed replaced by 1 to $seeds
set runs {}
foreach plusargs [dict get $bench plusargs] {
  if {[regexp {\+test=reset_(dsp|otn|ratio)} $plusargs]} {
    regsub -all {\s*\+seed=\d+} $plusargs {} plusargs
    if {$plusargs ni $runs} {
      lappend runs $plusargs
    }
  }
}
if {[llength $runs] == 0} {
  puts "no reset runs in $design_file"
  exit 1
}
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

set passed 0
set failed 0
foreach plusargs $runs {
  set name [string map {+ "" " " ,} $plusargs]
  for {set seed 1} {$seed <= $seeds} {incr seed} {
    set log $work/$name.seed$seed.log
    catch {exec $work/obj/rxdf_sync_tb {*}$plusargs +seed=$seed +period_ns=$period >& $log}
    # The simulator's own report follows the bench's last line
    set lines [lsearch -all -inline -not [split [string trim [read [open $log]]] \n] "- *"]
    set failures [lsearch -all -inline $lines "BENCH FAIL*"]
    if {[lindex $lines end] eq "BENCH PASS" && [llength $failures] == 0} {
      incr passed
      puts "$name seed $seed: pass"
    } else {
      incr failed
      puts "$name seed $seed: FAIL, see $log"
      foreach line [lrange $failures 0 4] {
        puts "  $line"
      }
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
