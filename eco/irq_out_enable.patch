--- a/rtl/rxdf_regfile.sv
+++ b/rtl/rxdf_regfile.sv
@@ -168,7 +168,7 @@
   logic       write_irq_status;
   logic       write_irq_enable;
   logic       write_clear;
-  logic [1:0] ctrl_q;
+  logic [2:0] ctrl_q;
   logic [6:0] irq_enable_q;
   logic [1:0] otn_irq_status_q;
   logic [1:0] otn_irq_set;
@@ -182,11 +182,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      ctrl_q       <= 2'b01;
+      ctrl_q       <= 3'b101;
       irq_enable_q <= '0;
     end else begin
       if (write_ctrl) begin
-        ctrl_q <= wdata_q[1:0];
+        ctrl_q <= wdata_q[2:0];
       end
       if (write_irq_enable) begin
         irq_enable_q <= wdata_q[6:0];
@@ -196,6 +196,8 @@
 
   assign rx_enable         = ctrl_q[0];
   assign config_col_enable = ctrl_q[1];
+  // ctrl_q[2], IRQ_OUT_ENABLE, gates the irq line only: the sticky bits and
+  // their enables go on as before
 
   // otn sticky bits, a set wins over a clear in the same cycle
   always_ff @(posedge clk) begin
@@ -214,7 +216,7 @@
     if (rst) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= |(irq_status & irq_enable_q);
+      irq_q <= ctrl_q[2] & |(irq_status & irq_enable_q);
     end
   end
 
@@ -416,7 +418,7 @@
     read_mapped = 1'b1;
     case (araddr_q)
       ADDR_ID:               read_value = ID_VALUE;
-      ADDR_CTRL:             read_value = {30'b0, ctrl_q};
+      ADDR_CTRL:             read_value = {29'b0, ctrl_q};
       ADDR_STATUS:           read_value = status_value;
       ADDR_IRQ_STATUS:       read_value = {25'b0, irq_status};
       ADDR_IRQ_ENABLE:       read_value = {25'b0, irq_enable_q};
--- a/tb/rxdf_model.sv
+++ b/tb/rxdf_model.sv
@@ -38,11 +38,12 @@
   localparam logic [11:0] REG_REQ_IGNORED      = 12'h048;
 
   localparam logic [31:0] ID_VALUE   = 32'h5258_4446;
-  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
+  localparam logic [31:0] CTRL_RESET = 32'h0000_0005;
 
   // CTRL bits
-  localparam int CTRL_RX_ENABLE  = 0;
-  localparam int CTRL_COL_ENABLE = 1;
+  localparam int CTRL_RX_ENABLE      = 0;
+  localparam int CTRL_COL_ENABLE     = 1;
+  localparam int CTRL_IRQ_OUT_ENABLE = 2;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -63,6 +64,11 @@
     return (word_address <= REG_CLEAR) || (word_address >= REG_FRAMES_IN && word_address <= REG_REQ_IGNORED);
   endfunction
 
+  // Level that irq takes one clk_cfg edge after these register values
+  function automatic logic irq_level(logic [31:0] ctrl, logic [6:0] status, logic [6:0] enable);
+    return ctrl[CTRL_IRQ_OUT_ENABLE] & |(status & enable);
+  endfunction
+
   // --------------------------------------------------------------------------
   // Hashing and random numbers
   // --------------------------------------------------------------------------
--- a/tb/rxdf_tb.sv
+++ b/tb/rxdf_tb.sv
@@ -661,7 +661,7 @@
   // --------------------------------------------------------------------------
   // AXI4-Lite master
   // --------------------------------------------------------------------------
-  logic [1:0]    ctrl_model = CTRL_RESET[1:0];
+  logic [2:0]    ctrl_model = CTRL_RESET[2:0];
   logic [6:0]    irq_enable_model = '0;
   longint        write_accept_cycle = -1;
   longint        read_accept_cycle = -1;
@@ -746,10 +746,10 @@
   task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                 input bit from_now = 1'b0);
     logic [1:0] response;
-    logic [1:0] ctrl;
+    logic [2:0] ctrl;
     bit clearing;
     ctrl = ctrl_model;
-    if (address[11:2] == REG_CTRL[11:2] && strobe[0]) ctrl = data[1:0];
+    if (address[11:2] == REG_CTRL[11:2] && strobe[0]) ctrl = data[2:0];
     clearing = !ctrl[CTRL_COL_ENABLE] && col_enable_model;
     if (ctrl[CTRL_COL_ENABLE] && !col_enable_model) begin
       col_enable_model = 1'b1;
@@ -772,6 +772,7 @@
     logic [31:0] value = '0;
     value[CTRL_RX_ENABLE] = 1'b1;
     value[CTRL_COL_ENABLE] = 1'b1;
+    value[CTRL_IRQ_OUT_ENABLE] = ctrl_model[CTRL_IRQ_OUT_ENABLE];
     write_register(REG_CTRL, value, 4'hF, from_now);
   endtask
 
@@ -842,6 +843,57 @@
   end
 
   // --------------------------------------------------------------------------
+  // irq monitor
+  // --------------------------------------------------------------------------
+  // CTRL takes a write at the edge that raises bvalid, and irq follows one
+  // edge later. While IRQ_OUT_ENABLE is 0 irq must be 0 in every cycle.
+  logic          irq_last = 1'b0;
+  int            irq_changes = 0;
+  longint        irq_change_cycle = -1;
+  int            irq_steps = 0;
+  bit            bvalid_last = 1'b0;
+  longint        write_done_cycle = -1;
+  bit            ctrl_write_pending = 1'b0;
+  logic          irq_out_written = 1'b1;
+  logic          irq_out_before = CTRL_RESET[CTRL_IRQ_OUT_ENABLE];
+  logic          irq_out_after = CTRL_RESET[CTRL_IRQ_OUT_ENABLE];
+  longint        irq_out_cycle = 0;
+
+  always @(negedge clk_cfg) begin
+    logic irq_out;
+    if (checks_on) begin
+      if (logic_held(cfg_pin_low, cfg_fall_edges, cfg_rise_edges)) begin
+        if (irq !== 1'b0) fail("irq is not 0 while the cfg domain is in reset");
+        ctrl_write_pending = 1'b0;
+        irq_out_before = CTRL_RESET[CTRL_IRQ_OUT_ENABLE];
+        irq_out_after = CTRL_RESET[CTRL_IRQ_OUT_ENABLE];
+      end else begin
+        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+          ctrl_write_pending = s_axil_awaddr[11:2] == REG_CTRL[11:2] && s_axil_wstrb[0];
+          irq_out_written = s_axil_wdata[CTRL_IRQ_OUT_ENABLE];
+        end
+        if (s_axil_bvalid === 1'b1 && !bvalid_last) begin
+          write_done_cycle = cfg_cycle;
+          if (ctrl_write_pending) begin
+            irq_out_before = irq_out_after;
+            irq_out_after = irq_out_written;
+            irq_out_cycle = cfg_cycle + 1;
+          end
+          ctrl_write_pending = 1'b0;
+        end
+        irq_out = (cfg_cycle >= irq_out_cycle) ? irq_out_after : irq_out_before;
+        if (irq_out === 1'b0 && irq === 1'b1) fail("irq is 1 with CTRL.IRQ_OUT_ENABLE at 0");
+      end
+      if (irq !== irq_last) begin
+        irq_changes++;
+        irq_change_cycle = cfg_cycle;
+      end
+    end
+    irq_last = irq;
+    bvalid_last = s_axil_bvalid === 1'b1;
+  end
+
+  // --------------------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------------------
   longint        dsp_reset_start_otn_cycle = 0;
@@ -924,7 +976,7 @@
     cfg_reset_end_cycle = otn_cycle;
     cfg_reset_end_time = $realtime;
     col_enable_fall_until = $realtime + ctrl_settle_ns;
-    ctrl_model = CTRL_RESET[1:0];
+    ctrl_model = CTRL_RESET[2:0];
     irq_enable_model = '0;
     // The otn side keeps its copy until the reset value arrives
     if (col_enable_model != CTRL_RESET[CTRL_COL_ENABLE]) begin
@@ -1100,10 +1152,11 @@
                      expected.irq_status, expected.irq_unknown));
     read_register(REG_IRQ_ENABLE, enable);
     if (enable !== {25'd0, irq_enable_model}) fail($sformatf("%s IRQ_ENABLE reads 0x%02h", where, enable));
+    expect_register(REG_CTRL, 32'(ctrl_model), {where, " CTRL"});
     repeat (3) @(posedge clk_cfg);
     @(negedge clk_cfg);
-    if (irq !== |(value[6:0] & enable[6:0]))
-      fail($sformatf("%s irq is %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", where, irq, value, enable));
+    if (irq !== irq_level(32'(ctrl_model), value[6:0], enable[6:0]))
+      fail($sformatf("%s irq is %b with IRQ_STATUS 0x%02h, IRQ_ENABLE 0x%02h and CTRL 0x%0h", where, irq, value, enable, ctrl_model));
   endtask
 
   // W1C of every bit whose state is open, so later checks are exact
@@ -1113,6 +1166,46 @@
     expected.irq_unknown = '0;
   endtask
 
+  // A write after which irq must read the given level. Where it changes, it
+  // changes once, one clk_cfg edge after the edge at which the register took
+  // the write.
+  task automatic expect_irq_step(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
+                                 logic level, string where);
+    logic level_before;
+    int changes_before;
+    int changes;
+    @(negedge clk_cfg);
+    level_before = irq;
+    changes_before = irq_changes;
+    write_register(address, data, strobe);
+    repeat (3) @(negedge clk_cfg);
+    changes = irq_changes - changes_before;
+    if (irq !== level)
+      fail($sformatf("%s: irq is %b, expected %b", where, irq, level));
+    else if (changes != int'(level !== level_before))
+      fail($sformatf("%s: irq changed %0d times on its way from %b to %b", where, changes, level_before, level));
+    else if (changes == 1 && irq_change_cycle != write_done_cycle + 1)
+      fail($sformatf("%s: irq changed %0d clk_cfg edges after the register took the write, not 1",
+                     where, irq_change_cycle - write_done_cycle));
+    irq_steps++;
+  endtask
+
+  // CTRL written with IRQ_OUT_ENABLE at the given value and its other bits
+  // kept, with no event on the way. The caller states the level irq must
+  // take, which the registers as read must agree with.
+  task automatic write_irq_out(bit enable, logic level, string where);
+    logic [31:0] status;
+    logic [31:0] mask;
+    logic [31:0] value;
+    read_register(REG_IRQ_STATUS, status);
+    read_register(REG_IRQ_ENABLE, mask);
+    value = 32'(ctrl_model);
+    value[CTRL_IRQ_OUT_ENABLE] = enable;
+    if (irq_level(value, status[6:0], mask[6:0]) !== level)
+      fail($sformatf("%s: IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h do not give irq %b", where, status, mask, level));
+    expect_irq_step(REG_CTRL, value, 4'hF, level, where);
+  endtask
+
   // --------------------------------------------------------------------------
   // Test: sustained workload
   // --------------------------------------------------------------------------
@@ -1249,7 +1342,7 @@
              && driver_word > 100 && item_queue.size() == 2)) @(posedge clk_dsp);
     framer_mode = FRAMER_OFF;
     pulse_dsp_reset(4);
-    write_register(REG_CTRL, 32'h0000_0001, 4'hF, 1'b1);
+    write_register(REG_CTRL, 32'h0000_0005, 4'hF, 1'b1);
     limit = $realtime + ctrl_settle_ns;
     while ($realtime < limit) @(posedge clk_otn);
     expect_no_avail(1200, "COL_ENABLE written 0 in the first cycle after a dsp reset");
@@ -1262,6 +1355,7 @@
     check_counters("reset_dsp and COL_ENABLE");
 
     request_as_flush_arrives();
+    irq_out_through_reset(1'b0);
   endtask
 
   // Requests swept across the cycle in which the flush of a dsp reset reaches
@@ -1398,6 +1492,43 @@
     reset_otn_column_disabled();
     write_ctrl_around_otn_reset(1'b0);
     write_ctrl_around_otn_reset(1'b1);
+    irq_out_through_reset(1'b1);
+  endtask
+
+  // IRQ_OUT_ENABLE written 0 before a dsp or otn reset alone in mid-frame.
+  // CTRL keeps the written value, and irq stays 0 with enabled bits pending
+  // until IRQ_OUT_ENABLE is written 1.
+  task automatic irq_out_through_reset(bit otn_side);
+    string where = otn_side ? "otn reset with IRQ_OUT_ENABLE at 0" : "dsp reset with IRQ_OUT_ENABLE at 0";
+    logic [31:0] written;
+    rxdf_frame cut;
+    framer_mode = FRAMER_EAGER;
+    settle_irq_bits();
+    if (!col_enable_model) enable_column_port();
+    write_register(REG_IRQ_ENABLE, 32'h0000_007F);
+    write_irq_out(1'b0, 1'b0, {where, ", written before it"});
+    written = 32'(ctrl_model);
+    for (int i = 0; i < 3; i++) void'(queue_frame(700, 30, 30, 3));
+    wait_column_frame_started(200);
+    if (otn_side) begin
+      reset_otn_checked(5);
+    end else begin
+      cut = col_frame;
+      pulse_dsp_reset(4);
+      while (last_completed != cut && $realtime < 90000.0 * time_scale) @(posedge clk_otn);
+      if (!last_completed_zeroed) fail("the column frame in progress at the dsp reset was not completed with zeros");
+      wait_delivered();
+      retire_dropped();
+      check_counters(where);
+    end
+    expect_register(REG_CTRL, written, {"CTRL after the ", where});
+
+    // A discarded word after the reset sets bit 3, still silenced
+    queue_junk(1);
+    wait_input_done();
+    check_counters({where, ", a word discarded after it"});
+    write_irq_out(1'b1, 1'b1, {where, ", written 1 after it"});
+    check_counters({where, ", written 1 after it"});
   endtask
 
   // otn reset with COL_ENABLE at 0 and frames arriving on both sides of it.
@@ -1406,7 +1537,7 @@
     int dropped_before = frames_dropped_seen;
     int requests_before;
     framer_mode = FRAMER_EAGER;
-    write_register(REG_CTRL, 32'h0000_0001);
+    write_register(REG_CTRL, 32'h0000_0005);
     void'(queue_frame(1000, 10, 10, 3));
     expect_no_avail(600, "COL_ENABLE at 0 before an otn reset");
     if (expect_queue.size() == 0) fail("no frame arrived before the otn reset");
@@ -1439,7 +1570,7 @@
     string where = $sformatf("COL_ENABLE written %0d around the end of an otn reset", enable_after);
     framer_mode = FRAMER_OFF;
     for (int delay = 5; delay <= 17; delay++) begin
-      if (enable_after) write_register(REG_CTRL, 32'h0000_0001);
+      if (enable_after) write_register(REG_CTRL, 32'h0000_0005);
       else enable_column_port();
       fork
         pulse_otn_reset(20, 1'b0);
@@ -1447,7 +1578,7 @@
           do @(posedge clk_cfg); while (!otn_pin_low);
           repeat (delay) @(posedge clk_cfg);
           if (enable_after) enable_column_port(1'b1);
-          else write_register(REG_CTRL, 32'h0000_0001, 4'hF, 1'b1);
+          else write_register(REG_CTRL, 32'h0000_0005, 4'hF, 1'b1);
         end
       join
       offsets.push_back(int'(write_accept_cycle - otn_reset_end_cfg_cycle));
@@ -1479,10 +1610,10 @@
     string where = $sformatf("COL_ENABLE written %0d in the first cycle after an otn reset", enable_after);
     framer_mode = FRAMER_EAGER;
     if (enable_before) enable_column_port();
-    else write_register(REG_CTRL, 32'h0000_0001);
+    else write_register(REG_CTRL, 32'h0000_0005);
     pulse_otn_reset(5, 1'b0);
     if (enable_after) enable_column_port(1'b1);
-    else write_register(REG_CTRL, 32'h0000_0001, 4'hF, 1'b1);
+    else write_register(REG_CTRL, 32'h0000_0005, 4'hF, 1'b1);
     limit = $realtime + ctrl_settle_ns;
     while ($realtime < limit || $realtime < otn_keep_after) @(posedge clk_dsp);
     requests_before = requests_accepted;
@@ -1590,46 +1721,46 @@
     wait_column_frame_started(100);
 
     // otn reset after one CTRL write
-    write_register(REG_CTRL, 32'h0000_0001);
+    write_register(REG_CTRL, 32'h0000_0005);
     while (col_state != COL_IDLE) @(posedge clk_otn);
     pulse_otn_reset(5, 1'b0);
     expect_no_avail(1200, "otn reset after one CTRL write");
     requests_before = requests_accepted;
-    write_register(REG_CTRL, 32'h0000_0003);
-    expect_avail("CTRL written back to 3", requests_before);
+    write_register(REG_CTRL, 32'h0000_0007);
+    expect_avail("CTRL written back to 7", requests_before);
 
     // otn reset after two CTRL writes
     wait_column_frame_started(100);
-    write_register(REG_CTRL, 32'h0000_0001);
-    write_register(REG_CTRL, 32'h0000_0001);
+    write_register(REG_CTRL, 32'h0000_0005);
+    write_register(REG_CTRL, 32'h0000_0005);
     while (col_state != COL_IDLE) @(posedge clk_otn);
     pulse_otn_reset(6, 1'b0);
     expect_no_avail(1200, "otn reset after two CTRL writes");
     requests_before = requests_accepted;
-    write_register(REG_CTRL, 32'h0000_0003);
-    expect_avail("CTRL written back to 3", requests_before);
+    write_register(REG_CTRL, 32'h0000_0007);
+    expect_avail("CTRL written back to 7", requests_before);
 
     // Two writes of COL_ENABLE during an otn reset, with the toggle back
     // where it was before the reset: from 1 to 0
     wait_column_frame_started(100);
     fork
       pulse_otn_reset(80, 1'b0);
-      write_ctrl_in_otn_reset(32'h0000_0001, 32'h0000_0001);
+      write_ctrl_in_otn_reset(32'h0000_0005, 32'h0000_0005);
     join
     expect_no_avail(1200, "COL_ENABLE written 0 twice during an otn reset");
     requests_before = requests_accepted;
-    write_register(REG_CTRL, 32'h0000_0003);
-    expect_avail("CTRL written back to 3", requests_before);
+    write_register(REG_CTRL, 32'h0000_0007);
+    expect_avail("CTRL written back to 7", requests_before);
 
     // The same from 0 to 1
     for (int i = 0; i < 3; i++) void'(queue_frame(900, 20, 20, 2));
     wait_column_frame_started(100);
-    write_register(REG_CTRL, 32'h0000_0001);
+    write_register(REG_CTRL, 32'h0000_0005);
     while (col_state != COL_IDLE) @(posedge clk_otn);
     requests_before = requests_accepted;
     fork
       pulse_otn_reset(80, 1'b0);
-      write_ctrl_in_otn_reset(32'h0000_0003, 32'h0000_0003);
+      write_ctrl_in_otn_reset(32'h0000_0007, 32'h0000_0007);
     join
     do @descriptor_event; while ($realtime < otn_keep_after);
     expect_avail("COL_ENABLE written 1 twice during an otn reset", requests_before);
@@ -1637,7 +1768,7 @@
     // cfg reset with COL_ENABLE at 0 and accesses waiting through it
     for (int i = 0; i < 3; i++) void'(queue_frame(900, 20, 20, 2));
     wait_column_frame_started(100);
-    write_register(REG_CTRL, 32'h0000_0001);
+    write_register(REG_CTRL, 32'h0000_0005);
     while (col_state != COL_IDLE) @(posedge clk_otn);
     repeat (100) @(posedge clk_otn);
     requests_before = requests_accepted;
@@ -1695,6 +1826,7 @@
     check_counters("reset_cfg");
 
     reset_cfg_column_enable();
+    reset_cfg_irq_out();
     reset_all_cfg_last();
     reset_all_checked("all three resets released cfg, otn, dsp", 10.0, 30.0, 50.0);
     reset_all_checked("all three resets released dsp, then cfg and otn together", 40.0, 40.0, 10.0);
@@ -1702,8 +1834,8 @@
     reset_all_checked("all three resets released together", 20.0, 20.0, 20.0);
   endtask
 
-  // All three resets in the given order, then two frames held: CTRL reads 1
-  // and nothing is offered until COL_ENABLE is written 1
+  // All three resets in the given order, then two frames held: CTRL reads
+  // its reset value and nothing is offered until COL_ENABLE is written 1
   task automatic reset_all_checked(string where, real cfg_ns, real otn_ns, real dsp_ns);
     int requests_before;
     settle_irq_bits();
@@ -1809,7 +1941,7 @@
     wait_offered("COL_ENABLE at 1 before a cfg reset");
     pulse_cfg_reset(4);
     enable_column_port(1'b1);
-    expect_register(REG_CTRL, 32'h0000_0003, "CTRL written in the first cycle after a cfg reset");
+    expect_register(REG_CTRL, 32'h0000_0007, "CTRL written in the first cycle after a cfg reset");
     limit = $realtime + ctrl_settle_ns;
     while ($realtime < limit) @(posedge clk_otn);
     repeat (200) begin
@@ -1824,6 +1956,34 @@
     check_counters("reset_cfg and COL_ENABLE");
   endtask
 
+  // cfg reset with IRQ_OUT_ENABLE at 0, then one with irq high. CTRL reads its
+  // reset value after each, and bit 3, which a cfg reset leaves set, raises
+  // irq once IRQ_ENABLE is written again, with no CTRL write.
+  task automatic reset_cfg_irq_out();
+    logic [31:0] enable = 32'(1 << IRQ_WORDS_DISCARDED);
+    settle_irq_bits();
+    write_register(REG_IRQ_ENABLE, enable);
+    queue_junk(1);
+    wait_input_done();
+    settle_counters();
+    write_irq_out(1'b0, 1'b0, "IRQ_OUT_ENABLE written 0 before a cfg reset");
+    pulse_cfg_reset(4);
+    expect_register(REG_CTRL, CTRL_RESET, "CTRL after a cfg reset with IRQ_OUT_ENABLE at 0");
+    expect_irq_step(REG_IRQ_ENABLE, enable, 4'hF, 1'b1, "IRQ_ENABLE written after a cfg reset with IRQ_OUT_ENABLE at 0");
+
+    // irq high through a cfg reset
+    pulse_cfg_reset(4);
+    if (irq !== 1'b0) fail("irq is 1 after a cfg reset that found it high");
+    expect_register(REG_CTRL, CTRL_RESET, "CTRL after a cfg reset with irq high");
+    expect_irq_step(REG_IRQ_ENABLE, enable, 4'hF, 1'b1, "IRQ_ENABLE written after a cfg reset with irq high");
+    check_counters("reset_cfg and IRQ_OUT_ENABLE");
+
+    // COL_ENABLE back at 1, as the step before leaves it, so that the otn
+    // side holds 1 when the next step's otn reset ends with CTRL in reset
+    enable_column_port();
+    wait_delivered();
+  endtask
+
   // All three resets, ending otn, dsp, then cfg, with frames arriving while
   // rst_cfg_n is still low. Nothing may be offered until COL_ENABLE is written.
   task automatic reset_all_cfg_last();
@@ -1955,18 +2115,18 @@
     irq_enable_model = 7'h21;
     expect_register(REG_IRQ_ENABLE, 32'h21, "IRQ_ENABLE written data first");
     write_register(REG_CTRL, 32'h0000_0000, 4'b1110);
-    expect_register(REG_CTRL, 32'h0000_0003, "CTRL after a write without byte 0");
+    expect_register(REG_CTRL, 32'h0000_0007, "CTRL after a write without byte 0");
     write_register(REG_CTRL, 32'hFFFF_FFFD);
-    expect_register(REG_CTRL, 32'h0000_0001, "CTRL with reserved bits written");
+    expect_register(REG_CTRL, 32'h0000_0005, "CTRL with reserved bits written");
     write_register(REG_CTRL, 32'hFFFF_FFFF);
-    expect_register(REG_CTRL, 32'h0000_0003, "CTRL with every bit written");
+    expect_register(REG_CTRL, 32'h0000_0007, "CTRL with every bit written");
 
     // A write offered 2 to 5 cycles after a CTRL write, within the wait bound
     begin
       int waits[$];
       for (int gap = 2; gap <= 5; gap++) begin
         fork
-          write_register(REG_CTRL, 32'h0000_0003);
+          write_register(REG_CTRL, 32'h0000_0007);
           begin
             int count_before = write_accept_count;
             do @(posedge clk_cfg); while (write_accept_count == count_before);
@@ -2029,11 +2189,11 @@
     check_counters("regs back-to-back events");
 
     // RX_ENABLE holds the descriptor beat
-    write_register(REG_CTRL, 32'h0000_0002);
+    write_register(REG_CTRL, 32'h0000_0006);
     void'(queue_frame(3000, 0, 0, 2));
     repeat (200) @(posedge clk_dsp);
     if (expect_queue.size() != 0 || col_state != COL_IDLE) fail("a descriptor was accepted with CTRL.RX_ENABLE at 0");
-    write_register(REG_CTRL, 32'h0000_0003);
+    write_register(REG_CTRL, 32'h0000_0007);
     wait_delivered();
 
     // Level and availability while the framer waits
@@ -2143,6 +2303,138 @@
     write_register(REG_IRQ_STATUS, 32'h0000_0008);
     expected.irq_status[3] = 1'b0;
     check_counters("regs irq cleared");
+
+    test_irq_out_enable();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: interrupt output enable, part of regs
+  // --------------------------------------------------------------------------
+  task automatic test_irq_out_enable();
+    framer_mode = FRAMER_MANUAL;
+    manual_request = 1'b0;
+
+    // Bit 3 pending and enabled
+    write_register(REG_IRQ_STATUS, 32'h0000_007F);
+    expected.irq_status = '0;
+    write_register(REG_IRQ_ENABLE, 32'(1 << IRQ_WORDS_DISCARDED));
+    queue_junk(1);
+    wait_input_done();
+    check_counters("IRQ_OUT_ENABLE at 1 with bit 3 pending");
+
+    // Silenced and raised again
+    write_irq_out(1'b0, 1'b0, "IRQ_OUT_ENABLE written 0 with bit 3 pending");
+    expect_register(REG_CTRL, 32'h0000_0003, "CTRL with IRQ_OUT_ENABLE written 0");
+    write_irq_out(1'b1, 1'b1, "IRQ_OUT_ENABLE written 1 with bit 3 pending");
+    expect_register(REG_CTRL, 32'h0000_0007, "CTRL with IRQ_OUT_ENABLE written 1");
+
+    // Writes without byte 0, at both values
+    expect_irq_step(REG_CTRL, 32'h0000_0000, 4'b1110, 1'b1, "CTRL written 0 without byte 0");
+    expect_register(REG_CTRL, 32'h0000_0007, "CTRL after a write of 0 without byte 0");
+    write_irq_out(1'b0, 1'b0, "IRQ_OUT_ENABLE written 0 again");
+    expect_irq_step(REG_CTRL, 32'hFFFF_FFFF, 4'b1110, 1'b0, "CTRL written all ones without byte 0");
+    expect_register(REG_CTRL, 32'h0000_0003, "CTRL after a write of all ones without byte 0");
+
+    // Events while silenced, on both sides: a request with nothing offered,
+    // discarded words and a bad descriptor. The frame after it ends the bad
+    // frame, so later words count as discarded.
+    write_register(REG_IRQ_STATUS, 32'h0000_007F);
+    expected.irq_status = '0;
+    expect_irq_step(REG_IRQ_ENABLE, 32'h0000_007F, 4'hF, 1'b0, "IRQ_ENABLE written with IRQ_OUT_ENABLE at 0");
+    manual_pulse(1);
+    framer_mode = FRAMER_EAGER;
+    queue_junk(2);
+    void'(queue_bad_descriptor(10, 4, 0));
+    void'(queue_frame(3000, 0, 0, 2));
+    wait_delivered();
+    framer_mode = FRAMER_MANUAL;
+    check_counters("events with IRQ_OUT_ENABLE at 0");
+    if (expected.irq_status != 7'h29) fail($sformatf("the events with IRQ_OUT_ENABLE at 0 gave IRQ_STATUS 0x%02h in the model", expected.irq_status));
+
+    // Raised by the pending bits. IRQ_ENABLE moves irq as it did before.
+    write_irq_out(1'b1, 1'b1, "IRQ_OUT_ENABLE written 1 after events");
+    expect_irq_step(REG_IRQ_ENABLE, 32'h0000_0000, 4'hF, 1'b0, "IRQ_ENABLE written 0");
+    expect_irq_step(REG_IRQ_ENABLE, 32'(1 << IRQ_REQ_IGNORED), 4'hF, 1'b1, "IRQ_ENABLE written with bit 5 pending");
+    expect_irq_step(REG_CTRL, 32'hFFFF_FFFB, 4'hF, 1'b0, "CTRL written 0xFFFFFFFB");
+    expect_register(REG_CTRL, 32'h0000_0003, "CTRL after a write of 0xFFFFFFFB");
+
+    // W1C while silenced, then IRQ_OUT_ENABLE written 1 with nothing pending
+    write_register(REG_IRQ_STATUS, 32'h0000_007F);
+    expected.irq_status = '0;
+    write_irq_out(1'b1, 1'b0, "IRQ_OUT_ENABLE written 1 with nothing pending");
+    check_counters("IRQ_OUT_ENABLE with nothing pending");
+
+    irq_out_sweep(1'b0, 1'b0);
+    irq_out_sweep(1'b0, 1'b1);
+    irq_out_sweep(1'b1, 1'b0);
+    irq_out_sweep(1'b1, 1'b1);
+    framer_mode = FRAMER_EAGER;
+    check_counters("regs IRQ_OUT_ENABLE");
+  endtask
+
+  localparam int IRQ_SWEEP_STEPS  = 12;
+  localparam int IRQ_SWEEP_PASSES = 8;
+
+  // A CTRL write swept across the edge at which an event sets its sticky bit,
+  // which must end set every time. A discarded word (bit 3) moves one clk_dsp
+  // cycle per step. An ignored request (bit 5) waits for the next otn status
+  // transfer, so there the write moves instead, one clk_cfg cycle per step.
+  // With IRQ_OUT_ENABLE kept at 1, irq rises one edge after the bit is set,
+  // which places the event against the write. The transfers come several
+  // clk_cfg cycles apart, so the sweep is repeated, one clk_otn cycle later
+  // each pass, until an event lands on the edge of the write. Ones in the
+  // reserved bits would show a CTRL write that also acts
+  // as a W1C.
+  task automatic irq_out_sweep(bit otn_event, bit raise);
+    int bit_index = otn_event ? IRQ_REQ_IGNORED : IRQ_WORDS_DISCARDED;
+    string name = {otn_event ? "an ignored request" : "a discarded word",
+                   raise ? " with IRQ_OUT_ENABLE raised" : " with IRQ_OUT_ENABLE kept"};
+    int lags[$];
+    int on_edge = 0;
+    int after = 0;
+    logic [31:0] status;
+    logic [31:0] value;
+    value = 32'hFFFF_FFF8 | 32'(ctrl_model);
+    value[CTRL_IRQ_OUT_ENABLE] = 1'b1;
+    write_register(REG_IRQ_ENABLE, 32'(1 << bit_index));
+    for (int step = 0; step < IRQ_SWEEP_STEPS * IRQ_SWEEP_PASSES && (on_edge == 0 || after == 0 || step % IRQ_SWEEP_STEPS != 0); step++) begin
+      int offset = step % IRQ_SWEEP_STEPS;
+      write_register(REG_IRQ_STATUS, 32'(1 << bit_index));
+      expected.irq_status[bit_index] = 1'b0;
+      write_irq_out(!raise, 1'b0, {"before a CTRL write swept against ", name});
+      if (otn_event) repeat (step / IRQ_SWEEP_STEPS) @(posedge clk_otn);
+      fork
+        begin
+          if (otn_event) repeat (offset) @(posedge clk_cfg);
+          write_register(REG_CTRL, value);
+        end
+        begin
+          if (otn_event) begin
+            manual_pulse(1);
+          end else begin
+            repeat (offset) @(posedge clk_dsp);
+            queue_junk(1);
+          end
+        end
+      join
+      wait_input_done();
+      settle_counters();
+      read_register(REG_IRQ_STATUS, status);
+      if (!status[bit_index] || irq !== 1'b1) begin
+        fail($sformatf("%s was lost against a CTRL write, step %0d of the sweep (IRQ_STATUS 0x%02h, irq %b)",
+                       name, step, status, irq));
+        continue;
+      end
+      lags.push_back(int'(irq_change_cycle - write_done_cycle));
+      if (lags[$] == 1) on_edge++;
+      if (lags[$] > 1) after++;
+      if (lags[$] < 1 && raise) fail($sformatf("irq rose before the edge after the CTRL write that raised IRQ_OUT_ENABLE, against %s", name));
+    end
+    $display("NOTE CTRL write swept against %s: irq rose %s clk_cfg edges after CTRL took the write",
+             name, list_text(lags));
+    if (on_edge == 0 || after == 0)
+      fail($sformatf("the sweep against %s did not reach the edge that took the CTRL write", name));
+    check_counters({"CTRL write swept against ", name});
   endtask
 
   // --------------------------------------------------------------------------
@@ -2236,7 +2528,7 @@
     if (col_avail !== 1'b1) fail("col_avail fell while its frame waited for a request");
 
     // A write of COL_ENABLE = 0 withdraws the offer and keeps the frame
-    write_register(REG_CTRL, 32'h0000_0001);
+    write_register(REG_CTRL, 32'h0000_0005);
     limit = $realtime + ctrl_settle_ns;
     while (col_avail === 1'b1 && $realtime < limit) @(posedge clk_otn);
     expect_no_avail(300, "COL_ENABLE written 0 with a frame offered");
@@ -2289,7 +2581,7 @@
   // number of otn cycles after the write is accepted
   task automatic request_after_clearing_write(int offset);
     fork
-      write_register(REG_CTRL, 32'h0000_0001);
+      write_register(REG_CTRL, 32'h0000_0005);
       begin
         int count_before = write_accept_count;
         do @(posedge clk_otn); while (write_accept_count == count_before);
@@ -2318,7 +2610,7 @@
     // Cycle of the fall, with an ignored request in the first cycle at 0
     fall_request_cycle = -1;
     framer_mode = FRAMER_ON_FALL;
-    write_register(REG_CTRL, 32'h0000_0001);
+    write_register(REG_CTRL, 32'h0000_0005);
     while (fall_request_cycle < 0 && $realtime < col_enable_fall_until) @(posedge clk_otn);
     framer_mode = FRAMER_MANUAL;
     if (fall_request_cycle < 0) begin
@@ -2407,6 +2699,7 @@
     repeat (20) @(posedge clk_otn);
     $display("NOTE %0d frames accepted, %0d delivered, %0d dropped", frame_number, frames_delivered, frames_dropped_seen);
     $display("NOTE %0d writes waited at most %0d clk_cfg cycles from their valids (bound %0d)", write_wait_checked, write_wait_max, WRITE_WAIT_BOUND);
+    $display("NOTE %0d irq steps checked to the clk_cfg edge", irq_steps);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish;
