# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by scan flops
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/scan_cells.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap every flop but the synchronizer stages
# ----------------------------------------------------------------------------
# The scan input stays open until the chains are stitched after placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin == "" } {
    continue
  }
  set name [$inst getName]
  if { [is_synchronizer $name] } {
    incr kept
    continue
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops, $kept synchronizer flops kept plain"
