# ----------------------------------------------------------------------------
# rxdf_block.toml : macros, scan and crossings of rxdf
# ----------------------------------------------------------------------------
# Included by the configuration of each release.

# ============================================================================
# Macros
# ============================================================================

# The kit's own models of these register files have other ports, so the
# project's models with the LEF's pins stand in. Their Liberty is typical only.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after the first global placement"

# ============================================================================
# Crossings
# ============================================================================

# Reset pins, functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "rst_otn_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and is sampled by a three-stage synchronizer in its own domain"

# Reset pins, shift mode
[[crossing]]
scheme = "other"
from   = ["rst_dsp_n", "rst_otn_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode holds the internal resets released while the chains shift, so the pins reach only the synchronizers, whose output is overridden"

# Buffer and queue pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer_write.wptr_gray_q", "u_buffer_write.qwptr_gray_q", "u_fill_loop.rptr_gray_q", "u_fill_loop.qrptr_gray_q"]
stages = 3
reason = "Gray-coded write and read pointers of the elastic buffer and the descriptor queue, each bit into an rxdf_sync"

# Flush sequence
[[crossing]]
scheme = "synchroniser"
from   = ["u_flush_dsp.phase_q", "u_flush_otn.phase_q"]
stages = 3
reason = "two-bit flush phase codes whose successive values differ in one bit, and each phase dwells four cycles"

# Toggles and handshakes between clk_cfg and clk_otn
[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.config_toggle_q", "u_regfile.status_seen_q", "u_regfile.otn_clear_request_q", "u_otn_status.status_toggle_q", "u_otn_status.u_clear_sync.out_q"]
stages = 3
reason = "transfer toggles with their acknowledges, and the four-phase clear of the otn counters, all single levels"

# Held words between clk_cfg and clk_otn
[[crossing]]
scheme = "qualified"
from   = ["u_regfile.ctrl_q[1]"]
to     = ["u_otn_status.xfer_q"]
reason = "COL_ENABLE is held in clk_cfg and captured in clk_otn only on a change of the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_otn_status.gen_hold[*].value_q", "u_otn_status.flags_hold_q"]
to     = ["u_regfile.frames_out_xfer_q", "u_regfile.frames_zeroed_xfer_q", "u_regfile.req_ignored_xfer_q", "u_regfile.flags_xfer_q"]
reason = "the otn status word is held in clk_otn and captured in clk_cfg only on a change of the synchronized status toggle"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]",
          "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
          "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
          "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
          "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
          "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
          "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored; every writable field lies in bits 6 to 0, so the upper data bits and their strobes are not read"
