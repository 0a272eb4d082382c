# ----------------------------------------------------------------------------
# read_layout.tcl : layout from LAYOUT_DESIGN, database or DEF
# ----------------------------------------------------------------------------
if { [file extension $::env(LAYOUT_DESIGN)] == ".def" } {
  foreach lef $::env(LAYOUT_LEF) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DESIGN)
} else {
  read_db $::env(LAYOUT_DESIGN)
}
puts "Layout: [file tail $::env(LAYOUT_DESIGN)]"
