# ----------------------------------------------------------------------------
# eq_netlist.tcl : placed netlist without scan outputs, for eqcheck
# ----------------------------------------------------------------------------
read_db $::env(EQ_DB)

# The scan outputs leave the design; the last flop of each chain stays.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL_*} $::env(EQ_NETLIST)
