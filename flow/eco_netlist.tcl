# ----------------------------------------------------------------------------
# eco_netlist.tcl : release 1.1 change applied to the synthesized netlist
# ----------------------------------------------------------------------------
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST_IN)
link_design rxdf

set block [ord::get_db_block]
source [file dirname [info script]]/eco_change.tcl

write_verilog $::env(ECO_NETLIST_OUT)
