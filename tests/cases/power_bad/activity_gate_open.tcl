# ----------------------------------------------------------------------------
# activity_gate_open.tcl : bank 3 write clock with its gate stuck open
# ----------------------------------------------------------------------------
set "::so::activity(u_buffer.gen_bank\[3\].u_bank.u_ram.wclk)" {2.49995e+09 0.499989}
