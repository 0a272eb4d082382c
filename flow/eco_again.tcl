# ----------------------------------------------------------------------------
# eco_again.tcl : an ECO change applied to a layout that already has it
# ----------------------------------------------------------------------------
read_db $::env(ECO_AGAIN_DB)
set block [ord::get_db_block]
source $::env(ECO_CHANGE)
puts "the change went through a second time"
