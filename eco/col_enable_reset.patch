--- a/rtl/rxdf_otn_status.sv
+++ b/rtl/rxdf_otn_status.sv
@@ -60,8 +60,8 @@
     rst_delayed_q <= rst;
   end
 
-  // The held word is reloaded when the reset ends, because the toggle may
-  // have returned to the value seen before the reset.
+  // The held word has no reset, and at power-up the toggle shows no change,
+  // so the word is loaded when the reset ends.
   assign config_load = (config_toggle_sync ^ config_seen_q) | (rst_delayed_q & ~rst);
 
   always_ff @(posedge clk) begin
--- a/rtl/rxdf_regfile.sv
+++ b/rtl/rxdf_regfile.sv
@@ -182,7 +182,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      ctrl_q       <= 2'b11;
+      ctrl_q       <= 2'b01;
       irq_enable_q <= '0;
     end else begin
       if (write_ctrl) begin
diff --git a/tb/rxdf_model.sv b/tb/rxdf_model.sv
index 357f667..e47bdca 100644
--- a/tb/rxdf_model.sv
+++ b/tb/rxdf_model.sv
@@ -38,7 +38,11 @@ package rxdf_model;
   localparam logic [11:0] REG_REQ_IGNORED      = 12'h048;
 
   localparam logic [31:0] ID_VALUE   = 32'h5258_4446;
-  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
+  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
+
+  // CTRL bits
+  localparam int CTRL_RX_ENABLE  = 0;
+  localparam int CTRL_COL_ENABLE = 1;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -360,6 +364,7 @@ package rxdf_model;
     longint words_discarded;
     longint frames_dropped_min;
     longint frames_dropped_max;
+    longint frames_dropped_read;   // FRAMES_DROPPED as last read, for its interrupt bit
     longint frames_out;
     longint frames_zeroed;
     longint req_ignored;
@@ -384,6 +389,7 @@ package rxdf_model;
       words_discarded = 0;
       frames_dropped_min = 0;
       frames_dropped_max = 0;
+      frames_dropped_read = 0;
       words_discarded_unknown = 0;
     endfunction
 
diff --git a/tb/rxdf_tb.sv b/tb/rxdf_tb.sv
index 6826926..38d4cce 100644
--- a/tb/rxdf_tb.sv
+++ b/tb/rxdf_tb.sv
@@ -54,6 +54,12 @@ module rxdf_tb;
     if (time_scale < 1.0) time_scale = 1.0;
   endfunction
 
+  function automatic string list_text(int values[$]);
+    string text = "";
+    foreach (values[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
+    return {"(", text, ")"};
+  endfunction
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 30) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
@@ -68,6 +74,8 @@ module rxdf_tb;
   longint        dsp_cycle = 0;
   longint        otn_cycle = 0;
   longint        cfg_cycle = 0;
+  realtime       cfg_edge_time = 0;
+  realtime       otn_edge_time = 0;
   bit            dsp_pin_low = 1'b1;
   bit            otn_pin_low = 1'b1;
   bit            cfg_pin_low = 1'b1;
@@ -89,6 +97,7 @@ module rxdf_tb;
       if (dsp_rise_edges < 100) dsp_rise_edges++;
       if (clk_cfg) begin
         cfg_cycle++;
+        cfg_edge_time = $realtime;
         if (cfg_fall_edges < 100) cfg_fall_edges++;
         if (cfg_rise_edges < 100) cfg_rise_edges++;
       end
@@ -103,6 +112,7 @@ module rxdf_tb;
       #(otn_period / 2.0);
       clk_otn = 1'b1;
       otn_cycle++;
+      otn_edge_time = $realtime;
       if (otn_fall_edges < 100) otn_fall_edges++;
       if (otn_rise_edges < 100) otn_rise_edges++;
       #(otn_period / 2.0);
@@ -161,10 +171,14 @@ module rxdf_tb;
   longint        stall_pass_cycles = 0;
   longint        stall_headroom_cycles = 0;
   longint        level_estimate_max = 0;
+  bit            stall_exact_level = 1'b0;
+  longint        exact_read_words = 0;
+  longint        first_headroom_level = -1;
+  longint        exact_level_max = 0;
 
   // Column side
   typedef enum {COL_IDLE, COL_WAIT_SOF, COL_FRAME} col_state_t;
-  typedef enum {FRAMER_OFF, FRAMER_EAGER, FRAMER_LATE, FRAMER_MANUAL} framer_mode_t;
+  typedef enum {FRAMER_OFF, FRAMER_EAGER, FRAMER_LATE, FRAMER_MANUAL, FRAMER_ON_FALL} framer_mode_t;
   col_state_t    col_state = COL_IDLE;
   rxdf_frame     col_frame;
   int            col_index = 0;
@@ -181,8 +195,23 @@ module rxdf_tb;
   bit            framer_request = 1'b0;
   bit            manual_request = 1'b0;
   bit            request_after_otn_reset = 1'b0;
-  bit            col_enable_model = 1'b1;
-  realtime       col_enable_time = 0;
+  bit            avail_last = 1'b0;
+  longint        fall_request_cycle = -1;
+  realtime       fall_request_time = 0;
+  logic [2:0]    accept_otucn = '0;
+  bit            col_accept_withdrawn = 1'b0;
+  int            withdrawn_accepts = 0;
+  rxdf_frame     withdrawn_frame;
+  int            col_zero_from = -1;
+
+  // Until these times the offer may be withdrawn in the cycle of a request,
+  // by COL_ENABLE falling on the otn side or by a flush reaching it
+  realtime       col_enable_fall_until = -1.0e6;
+  realtime       flush_fall_until = -1.0e6;
+
+  // COL_ENABLE is 0 from the first reset on, with no time to settle
+  bit            col_enable_model = CTRL_RESET[CTRL_COL_ENABLE];
+  realtime       col_enable_time = -1.0e6;
   int            frames_dropped_seen = 0;
   int            frames_delivered = 0;
   int            requests_accepted = 0;
@@ -343,9 +372,17 @@ module rxdf_tb;
   // --------------------------------------------------------------------------
   // Stream monitor
   // --------------------------------------------------------------------------
+  // While the column side holds its frame back, it reads just the first two
+  // groups, so the estimate is exact and must also stay within the buffer.
   always @(negedge clk_dsp) begin
     longint level;
-    level = info_words_in - column_words_out + 16;
+    level = stall_exact_level ? info_words_in - exact_read_words : info_words_in - column_words_out + 16;
+    if (checks_on && stall_exact_level) begin
+      if (level > exact_level_max) exact_level_max = level;
+      if (level == BUFFER_WORDS + 1)
+        fail($sformatf("the input took %0d information words with %0d read, more than the buffer holds",
+                       info_words_in, exact_read_words));
+    end
     if (checks_on) begin
       if (dsp_held() && s_axis_tready !== 1'b0)
         fail("s_axis_tready is not 0 while the dsp domain is in reset");
@@ -358,6 +395,7 @@ module rxdf_tb;
           stall_pass_cycles++;
         end else if (level >= BUFFER_WORDS - HEADROOM) begin
           stall_headroom_cycles++;
+          if (first_headroom_level < 0) first_headroom_level = level;
         end else begin
           stall_cycles++;
           if (stall_cycles <= 5)
@@ -407,6 +445,9 @@ module rxdf_tb;
     end
     col_frame = f;
     col_index = 0;
+    col_zero_from = -1;
+    if (col_accept_withdrawn) withdrawn_frame = f;
+    col_accept_withdrawn = 1'b0;
     col_zero_mode = 1'b0;
     col_frame_zeroed = 1'b0;
     col_first_cycle = otn_cycle;
@@ -450,6 +491,7 @@ module rxdf_tb;
       if (col_frame.may_zero && col_data === '0) begin
         col_zero_mode = 1'b1;
         col_frame_zeroed = 1'b1;
+        col_zero_from = col_index;
       end else begin
         int first_byte = -1;
         for (int j = 0; j < 64; j++) if (first_byte < 0 && col_data[8*j +: 8] !== expect_word[8*j +: 8]) first_byte = j;
@@ -498,6 +540,8 @@ module rxdf_tb;
         col_accept_prev = 1'b0;
         avail_cycles = 0;
         framer_request = 1'b0;
+        avail_last = 1'b0;
+        col_accept_withdrawn = 1'b0;
       end else begin
         if ($isunknown({col_valid, col_sof, col_eof, col_avail}))
           fail("a column control output is unknown");
@@ -528,6 +572,19 @@ module rxdf_tb;
           end
         end
 
+        // The cycle after an acceptance
+        if (col_state == COL_WAIT_SOF && otn_cycle - col_accept_cycle == 1) begin
+          if (col_avail === 1'b1) begin
+            if (col_otucn !== accept_otucn)
+              fail($sformatf("col_otucn is %0d in the cycle after a request for a frame of n = %0d", col_otucn, accept_otucn));
+          end else begin
+            if ($realtime > col_enable_fall_until && $realtime > flush_fall_until)
+              fail("col_avail fell in the cycle after an accepted request with nothing to withdraw the offer");
+            withdrawn_accepts++;
+            col_accept_withdrawn = 1'b1;
+          end
+        end
+
         // Column words
         if (col_state == COL_FRAME) begin
           if (col_valid === 1'b1) check_column_word();
@@ -552,6 +609,8 @@ module rxdf_tb;
             end
             if (col_avail !== 1'b1 && col_state == COL_IDLE && col_otucn !== 3'd0)
               fail($sformatf("col_otucn is %0d with no frame offered or delivered", col_otucn));
+            if (col_avail !== 1'b1 && col_state == COL_WAIT_SOF && col_otucn !== 3'd0)
+              fail($sformatf("col_otucn is %0d between an accepted request and its first column word", col_otucn));
           end
         end
         if (col_valid !== 1'b1 && col_data !== '0) fail("col_data is not 0 while col_valid is 0");
@@ -560,6 +619,7 @@ module rxdf_tb;
           requests_accepted++;
           col_state = COL_WAIT_SOF;
           col_accept_cycle = otn_cycle;
+          accept_otucn = col_otucn;
           col_bound_reported = 1'b0;
         end
         col_accept_prev = accept;
@@ -571,6 +631,7 @@ module rxdf_tb;
           FRAMER_LATE:  framer_request = avail_cycles > framer_delay && !accept;
           default:      framer_request = 1'b0;
         endcase
+        avail_last = col_avail === 1'b1;
       end
     end
   end
@@ -582,6 +643,16 @@ module rxdf_tb;
       request_after_otn_reset = 1'b0;
     end else if (otn_held()) begin
       col_req <= 1'b0;
+    end else if (framer_mode == FRAMER_ON_FALL) begin
+      // One request in the first cycle in which col_avail reads 0 again
+      if (avail_last && col_avail !== 1'b1) begin
+        col_req <= 1'b1;
+        fall_request_cycle = otn_cycle;
+        fall_request_time = $realtime;
+        framer_mode = FRAMER_OFF;
+      end else begin
+        col_req <= 1'b0;
+      end
     end else begin
       col_req <= (framer_mode == FRAMER_MANUAL) ? manual_request : framer_request;
     end
@@ -590,7 +661,7 @@ module rxdf_tb;
   // --------------------------------------------------------------------------
   // AXI4-Lite master
   // --------------------------------------------------------------------------
-  logic [1:0]    ctrl_model = 2'b11;
+  logic [1:0]    ctrl_model = CTRL_RESET[1:0];
   logic [6:0]    irq_enable_model = '0;
   longint        write_accept_cycle = -1;
   longint        read_accept_cycle = -1;
@@ -602,16 +673,30 @@ module rxdf_tb;
   bit            rready_prev = 1'b0;
   logic [31:0]   rdata_prev = '0;
   logic [1:0]    bresp_prev = '0;
+  longint        write_accept_otn_cycle = -1;
+  int            write_accept_count = 0;
+  longint        write_wait_start = -1;
+  bit            write_wait_exempt = 1'b0;
+  int            write_wait_max = 0;
+  int            write_wait_last = 0;
+  int            write_wait_checked = 0;
+
+  // A write may wait without bound only after a CLEAR of the otn counters
+  localparam int WRITE_WAIT_BOUND = 8;
 
   task automatic cfg_edge();
     @(posedge clk_cfg);
     #(DRIVE_DELAY);
   endtask
 
+  // With from_now set, the write is offered in the clk_cfg cycle that starts
+  // at the current time, if one does, and else in the next.
   task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             output logic [1:0] response,
-                            input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
-    cfg_edge();
+                            input int address_delay = 0, input int data_delay = 0, input int response_delay = 0,
+                            input bit from_now = 1'b0);
+    if (from_now && cfg_edge_time == $realtime) #(DRIVE_DELAY);
+    else cfg_edge();
     fork
       begin
         repeat (address_delay) cfg_edge();
@@ -658,26 +743,38 @@ module rxdf_tb;
 
   // COL_ENABLE is taken as set from the start of a write that sets it, and
   // as cleared from the end of one that clears it.
-  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
+  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
+                                input bit from_now = 1'b0);
     logic [1:0] response;
     logic [1:0] ctrl;
+    bit clearing;
     ctrl = ctrl_model;
     if (address[11:2] == REG_CTRL[11:2] && strobe[0]) ctrl = data[1:0];
-    if (ctrl[1] && !col_enable_model) begin
+    clearing = !ctrl[CTRL_COL_ENABLE] && col_enable_model;
+    if (ctrl[CTRL_COL_ENABLE] && !col_enable_model) begin
       col_enable_model = 1'b1;
       col_enable_time = $realtime;
     end
-    axil_write(address, data, strobe, response);
+    if (clearing) col_enable_fall_until = 1.0e12;
+    axil_write(address, data, strobe, response, 0, 0, 0, from_now);
     if (response !== (reg_in_map(address) ? RESP_OKAY : RESP_SLVERR))
       fail($sformatf("write to 0x%03h answered %b", address, response));
-    if (!ctrl[1] && col_enable_model) begin
+    if (clearing) begin
       col_enable_model = 1'b0;
       col_enable_time = $realtime;
+      col_enable_fall_until = $realtime + ctrl_settle_ns;
     end
     ctrl_model = ctrl;
     if (address[11:2] == REG_IRQ_ENABLE[11:2] && strobe[0]) irq_enable_model = data[6:0];
   endtask
 
+  task automatic enable_column_port(bit from_now = 1'b0);
+    logic [31:0] value = '0;
+    value[CTRL_RX_ENABLE] = 1'b1;
+    value[CTRL_COL_ENABLE] = 1'b1;
+    write_register(REG_CTRL, value, 4'hF, from_now);
+  endtask
+
   task automatic read_register(logic [11:0] address, output logic [31:0] data);
     logic [1:0] response;
     axil_read(address, data, response);
@@ -703,12 +800,30 @@ module rxdf_tb;
           fail("AXI4-Lite handshake outputs are not 0 while the cfg domain is in reset");
         bvalid_prev = 1'b0;
         rvalid_prev = 1'b0;
+        write_wait_start = -1;
       end else begin
         if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
           fail("an AXI4-Lite control output or irq is unknown");
         if (aw_handshake != w_handshake)
           fail("write address and write data were not accepted in the same cycle");
-        if (aw_handshake) write_accept_cycle = cfg_cycle;
+
+        // Wait from both valids, or from the end of a cfg reset
+        if (s_axil_awvalid && s_axil_wvalid && write_wait_start < 0) write_wait_start = cfg_cycle;
+        if (aw_handshake) begin
+          int wait_cycles = int'(cfg_cycle - write_wait_start);
+          write_wait_last = wait_cycles;
+          if (!write_wait_exempt) begin
+            write_wait_checked++;
+            if (wait_cycles > write_wait_max) write_wait_max = wait_cycles;
+            if (wait_cycles > WRITE_WAIT_BOUND)
+              fail($sformatf("a write to 0x%03h waited %0d clk_cfg cycles for awready and wready", s_axil_awaddr, wait_cycles));
+          end
+          write_wait_exempt = s_axil_awaddr[11:2] == REG_CLEAR[11:2] && s_axil_wstrb[0] && s_axil_wdata[1];
+          write_wait_start = -1;
+          write_accept_cycle = cfg_cycle;
+          write_accept_otn_cycle = otn_cycle;
+          write_accept_count++;
+        end
         if (s_axil_arvalid && s_axil_arready === 1'b1) read_accept_cycle = cfg_cycle;
         if (bvalid_prev && !bready_prev && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== bresp_prev))
           fail("bvalid or bresp changed before bready");
@@ -729,66 +844,138 @@ module rxdf_tb;
   // --------------------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------------------
-  task automatic pulse_dsp_reset(int hold_cycles);
-    @(negedge clk_dsp);
+  longint        dsp_reset_start_otn_cycle = 0;
+  longint        otn_reset_end_cfg_cycle = 0;
+  longint        cfg_reset_end_cycle = 0;
+  realtime       cfg_reset_end_time = 0;
+
+  task automatic dsp_reset_begin();
     rst_dsp_n = 1'b0;
     dsp_pin_low = 1'b1;
     dsp_fall_edges = 0;
     dsp_abort = 1'b1;
     dsp_marking = 1'b1;
+    dsp_reset_start_otn_cycle = otn_cycle;
+    flush_fall_until = 1.0e12;
     foreach (expect_queue[i]) begin
       expect_queue[i].may_drop = 1'b1;
       expect_queue[i].may_zero = 1'b1;
     end
     if (col_frame != null) col_frame.may_zero = 1'b1;
-    repeat (hold_cycles) @(negedge clk_dsp);
+  endtask
+
+  task automatic dsp_reset_end();
     rst_dsp_n = 1'b1;
     dsp_pin_low = 1'b0;
     dsp_rise_edges = 0;
     do @(posedge clk_dsp); while (dsp_rise_edges < 3);
+    flush_fall_until = $realtime + flush_bound_ns;
     expected.reset_dsp();
     last_desc_known = 1'b0;
     dsp_marking = 1'b0;
     dsp_abort = 1'b0;
   endtask
 
-  task automatic pulse_otn_reset(int hold_cycles, bit request_after = 1'b1);
-    @(negedge clk_otn);
+  task automatic pulse_dsp_reset(int hold_cycles);
+    @(negedge clk_dsp);
+    dsp_reset_begin();
+    repeat (hold_cycles) @(negedge clk_dsp);
+    dsp_reset_end();
+  endtask
+
+  task automatic otn_reset_begin();
     rst_otn_n = 1'b0;
     otn_pin_low = 1'b1;
     otn_fall_edges = 0;
-    repeat (hold_cycles) @(negedge clk_otn);
+  endtask
+
+  task automatic otn_reset_end(bit request_after);
     rst_otn_n = 1'b1;
     otn_pin_low = 1'b0;
     otn_rise_edges = 0;
     request_after_otn_reset = request_after;
     do @(posedge clk_otn); while (otn_rise_edges < 3);
+    otn_reset_end_cfg_cycle = cfg_cycle;
     foreach (expect_queue[i]) expect_queue[i].must_drop = 1'b1;
     otn_keep_after = $realtime + flush_bound_ns;
     expected.clear_otn();
     expected.irq_unknown |= IRQ_OTN_MASK;
   endtask
 
-  task automatic pulse_cfg_reset(int hold_cycles);
-    @(negedge clk_cfg);
+  task automatic pulse_otn_reset(int hold_cycles, bit request_after = 1'b1);
+    @(negedge clk_otn);
+    otn_reset_begin();
+    repeat (hold_cycles) @(negedge clk_otn);
+    otn_reset_end(request_after);
+  endtask
+
+  task automatic cfg_reset_begin();
     rst_cfg_n = 1'b0;
     cfg_pin_low = 1'b1;
     cfg_fall_edges = 0;
-    if (!col_enable_model) begin
-      col_enable_model = 1'b1;
-      col_enable_time = $realtime;
-    end
-    repeat (hold_cycles) @(negedge clk_cfg);
+    col_enable_fall_until = 1.0e12;
+  endtask
+
+  task automatic cfg_reset_end();
     rst_cfg_n = 1'b1;
     cfg_pin_low = 1'b0;
     cfg_rise_edges = 0;
     do @(posedge clk_cfg); while (cfg_rise_edges < 3);
-    ctrl_model = 2'b11;
+    cfg_reset_end_cycle = otn_cycle;
+    cfg_reset_end_time = $realtime;
+    col_enable_fall_until = $realtime + ctrl_settle_ns;
+    ctrl_model = CTRL_RESET[1:0];
     irq_enable_model = '0;
+    // The otn side keeps its copy until the reset value arrives
+    if (col_enable_model != CTRL_RESET[CTRL_COL_ENABLE]) begin
+      col_enable_model = CTRL_RESET[CTRL_COL_ENABLE];
+      col_enable_time = $realtime;
+    end
     expected.irq_status &= ~IRQ_OTN_MASK;
     expected.irq_unknown |= IRQ_OTN_MASK;
   endtask
 
+  task automatic pulse_cfg_reset(int hold_cycles);
+    @(negedge clk_cfg);
+    cfg_reset_begin();
+    repeat (hold_cycles) @(negedge clk_cfg);
+    cfg_reset_end();
+  endtask
+
+  // A pin changes mid-way between clk_dsp edges, and not within 0.1 ns of a
+  // clk_otn edge, so its synchronizers see it at a known edge
+  task automatic clear_instant(realtime not_before);
+    do @(negedge clk_dsp);
+    while ($realtime < not_before || $realtime - otn_edge_time < 0.1 || otn_edge_time + otn_period - $realtime < 0.1);
+  endtask
+
+  // All three pins fall together and rise the given times later. Equal
+  // times release the pins at the same instant.
+  task automatic reset_all(real cfg_ns, real otn_ns, real dsp_ns);
+    realtime start;
+    clear_instant(0);
+    start = $realtime;
+    col_enable_model = 1'b0;
+    col_enable_time = -1.0e6;
+    dsp_reset_begin();
+    otn_reset_begin();
+    cfg_reset_begin();
+    fork
+      begin
+        clear_instant(start + cfg_ns);
+        cfg_reset_end();
+      end
+      begin
+        clear_instant(start + otn_ns);
+        otn_reset_end(1'b0);
+      end
+      begin
+        clear_instant(start + dsp_ns);
+        dsp_reset_end();
+      end
+    join
+  endtask
+
   task automatic initial_reset();
     rst_dsp_n = 1'b0;
     rst_otn_n = 1'b0;
@@ -898,7 +1085,8 @@ module rxdf_tb;
     if (value < expected.frames_dropped_min || value > expected.frames_dropped_max)
       fail($sformatf("%s FRAMES_DROPPED reads %0d, expected %0d to %0d", where, value,
                      expected.frames_dropped_min, expected.frames_dropped_max));
-    if (value > 0) expected.set_irq(IRQ_FRAME_DROPPED);
+    if (value > expected.frames_dropped_read) expected.set_irq(IRQ_FRAME_DROPPED);
+    expected.frames_dropped_read = value;
     if (last_desc_known) begin
       expect_register(REG_LAST_DESC0, expected.last_desc0, {where, " LAST_DESC0"});
       expect_register(REG_LAST_DESC1, expected.last_desc1, {where, " LAST_DESC1"});
@@ -1028,6 +1216,8 @@ module rxdf_tb;
   // --------------------------------------------------------------------------
   task automatic test_reset_dsp();
     rxdf_frame cut;
+    int requests_before;
+    realtime limit;
     framer_mode = FRAMER_EAGER;
     for (int i = 0; i < 4; i++) void'(queue_frame(500, 20, 20, 4));
 
@@ -1050,6 +1240,94 @@ module rxdf_tb;
     wait_delivered();
     retire_dropped();
     check_counters("reset_dsp frame boundary");
+
+    // CTRL written in the first clk_cfg cycle after a dsp reset mid-frame.
+    // The framer waits, so an offer made before the write reaches the otn
+    // side is withdrawn and kept.
+    for (int i = 0; i < 3; i++) void'(queue_frame(rng.range(1000, 3000), rng.range(0, 8), rng.range(0, 8), rng.range(2, 4)));
+    while (!(driver_frame != null && driver_frame.kind == ITEM_FRAME && driver_frame.number >= 0
+             && driver_word > 100 && item_queue.size() == 2)) @(posedge clk_dsp);
+    framer_mode = FRAMER_OFF;
+    pulse_dsp_reset(4);
+    write_register(REG_CTRL, 32'h0000_0001, 4'hF, 1'b1);
+    limit = $realtime + ctrl_settle_ns;
+    while ($realtime < limit) @(posedge clk_otn);
+    expect_no_avail(1200, "COL_ENABLE written 0 in the first cycle after a dsp reset");
+    framer_mode = FRAMER_EAGER;
+    requests_before = requests_accepted;
+    enable_column_port();
+    expect_avail("COL_ENABLE written 1 after a dsp reset", requests_before);
+    wait_delivered();
+    retire_dropped();
+    check_counters("reset_dsp and COL_ENABLE");
+
+    request_as_flush_arrives();
+  endtask
+
+  // Requests swept across the cycle in which the flush of a dsp reset reaches
+  // the otn side and withdraws the offer, until one lands in the last cycle
+  // with col_avail at 1. That request is accepted, and its whole frame comes
+  // as zero words.
+  task automatic request_as_flush_arrives();
+    int fall_offset;
+    int hits = 0;
+    int accepted[$];
+    int ignored[$];
+    framer_mode = FRAMER_OFF;
+    manual_request = 1'b0;
+    void'(queue_frame(1000, 10, 10, 3));
+    wait_offered("before a dsp reset");
+
+    // Cycle of the fall, from the dsp reset, with an ignored request in the
+    // first cycle at 0
+    fall_request_cycle = -1;
+    framer_mode = FRAMER_ON_FALL;
+    pulse_dsp_reset(4);
+    while (fall_request_cycle < 0 && $realtime < flush_fall_until) @(posedge clk_otn);
+    framer_mode = FRAMER_MANUAL;
+    if (fall_request_cycle < 0) begin
+      fail("col_avail did not fall after a dsp reset with a frame offered");
+      return;
+    end
+    fall_offset = int'(fall_request_cycle - dsp_reset_start_otn_cycle);
+    wait_input_done();
+    retire_dropped();
+
+    for (int pass = 0; pass < 4 && hits == 0; pass++) begin
+      for (int offset = fall_offset - 3; offset <= fall_offset + 1; offset++) begin
+        int requests_before = requests_accepted;
+        int withdrawn_before = withdrawn_accepts;
+        while ($realtime < flush_fall_until) @(posedge clk_otn);
+        void'(queue_frame(1000, 10, 10, 3));
+        wait_offered("before a dsp reset");
+        fork
+          pulse_dsp_reset(4);
+          begin
+            do @(posedge clk_otn); while (!dsp_pin_low);
+            while (otn_cycle < dsp_reset_start_otn_cycle + offset) @(posedge clk_otn);
+            manual_request = 1'b1;
+            @(posedge clk_otn);
+            manual_request = 1'b0;
+          end
+        join
+        repeat (4) @(posedge clk_otn);
+        if (requests_accepted != requests_before) accepted.push_back(offset);
+        else ignored.push_back(offset);
+        while (col_state != COL_IDLE) @(posedge clk_otn);
+        if (withdrawn_accepts != withdrawn_before) begin
+          hits++;
+          if (last_completed != withdrawn_frame || !last_completed_zeroed || col_zero_from != 0)
+            fail("the frame requested in the last cycle with col_avail at 1 before a flush was not all zero words");
+        end
+        wait_input_done();
+        retire_dropped();
+      end
+    end
+    $display("NOTE requests around a dsp-reset flush (otn cycles from the reset, first at 0 is %0d): accepted at %s, ignored at %s, %0d in the last cycle at 1",
+             fall_offset, list_text(accepted), list_text(ignored), hits);
+    if (hits == 0) fail("no request landed in the last cycle with col_avail at 1 before a flush");
+    framer_mode = FRAMER_EAGER;
+    check_counters("reset_dsp requests around a flush");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1109,6 +1387,112 @@ module rxdf_tb;
     while (col_avail !== 1'b1) @(posedge clk_otn);
     repeat (20) @(posedge clk_otn);
     reset_otn_checked(5);
+
+    // CTRL written in the first clk_cfg cycle after an otn reset, against the
+    // value that the reset reloads, both ways
+    write_ctrl_after_otn_reset(1'b1, 1'b0);
+    write_ctrl_after_otn_reset(1'b0, 1'b1);
+    check_counters("reset_otn and COL_ENABLE");
+    settle_irq_bits();
+
+    reset_otn_column_disabled();
+    write_ctrl_around_otn_reset(1'b0);
+    write_ctrl_around_otn_reset(1'b1);
+  endtask
+
+  // otn reset with COL_ENABLE at 0 and frames arriving on both sides of it.
+  // Nothing is offered until the write of 1.
+  task automatic reset_otn_column_disabled();
+    int dropped_before = frames_dropped_seen;
+    int requests_before;
+    framer_mode = FRAMER_EAGER;
+    write_register(REG_CTRL, 32'h0000_0001);
+    void'(queue_frame(1000, 10, 10, 3));
+    expect_no_avail(600, "COL_ENABLE at 0 before an otn reset");
+    if (expect_queue.size() == 0) fail("no frame arrived before the otn reset");
+    pulse_otn_reset(6);
+    expect_flush_done("otn reset with COL_ENABLE at 0");
+    while ($realtime < otn_keep_after) @(posedge clk_dsp);
+    for (int i = 0; i < 2; i++) void'(queue_frame(1000, 10, 10, 3));
+    expect_no_avail(1200, "COL_ENABLE at 0 after an otn reset");
+    expect_register(REG_CTRL, CTRL_RESET, "CTRL after an otn reset with COL_ENABLE at 0");
+    requests_before = requests_accepted;
+    enable_column_port();
+    expect_avail("COL_ENABLE written 1 after an otn reset", requests_before);
+    wait_delivered();
+    retire_dropped();
+    expected.frames_dropped_min += 1;
+    expected.frames_dropped_max += frames_dropped_seen - dropped_before + 1;
+    expected.words_discarded_unknown = 1'b1;
+    expected.irq_unknown |= 7'(1 << IRQ_WORDS_DISCARDED) | 7'(1 << IRQ_FRAME_DROPPED);
+    check_counters("reset_otn with COL_ENABLE at 0");
+    settle_irq_bits();
+  endtask
+
+  // CTRL written from a few clk_cfg cycles before the end of an otn reset to
+  // a few after it, against the value that the reset reloads. The value
+  // written must hold on the otn side, shown by a frame held after the flush.
+  // Each frame is flushed by the next reset.
+  task automatic write_ctrl_around_otn_reset(bit enable_after);
+    int dropped_before = frames_dropped_seen;
+    int offsets[$];
+    string where = $sformatf("COL_ENABLE written %0d around the end of an otn reset", enable_after);
+    framer_mode = FRAMER_OFF;
+    for (int delay = 5; delay <= 17; delay++) begin
+      if (enable_after) write_register(REG_CTRL, 32'h0000_0001);
+      else enable_column_port();
+      fork
+        pulse_otn_reset(20, 1'b0);
+        begin
+          do @(posedge clk_cfg); while (!otn_pin_low);
+          repeat (delay) @(posedge clk_cfg);
+          if (enable_after) enable_column_port(1'b1);
+          else write_register(REG_CTRL, 32'h0000_0001, 4'hF, 1'b1);
+        end
+      join
+      offsets.push_back(int'(write_accept_cycle - otn_reset_end_cfg_cycle));
+      begin
+        realtime limit = $realtime + ctrl_settle_ns;
+        while ($realtime < limit || $realtime < otn_keep_after) @(posedge clk_dsp);
+      end
+      void'(queue_frame(1000, 10, 10, 2));
+      if (enable_after) wait_offered(where);
+      else expect_no_avail(600, where);
+    end
+    $display("NOTE %s: writes accepted at clk_cfg cycles %s from the cycle the otn logic left reset", where, list_text(offsets));
+    if (offsets[0] >= 0 || offsets[offsets.size() - 1] <= 0) fail($sformatf("%s: the writes did not span the end of the reset", where));
+    framer_mode = FRAMER_EAGER;
+    enable_column_port();
+    wait_delivered();
+    retire_dropped();
+    expected.frames_dropped_min += frames_dropped_seen - dropped_before;
+    expected.frames_dropped_max += frames_dropped_seen - dropped_before;
+    expected.words_discarded_unknown = 1'b1;
+    expected.irq_unknown |= 7'(1 << IRQ_WORDS_DISCARDED) | 7'(1 << IRQ_FRAME_DROPPED);
+    check_counters(where);
+    settle_irq_bits();
+  endtask
+
+  task automatic write_ctrl_after_otn_reset(bit enable_before, bit enable_after);
+    int requests_before;
+    realtime limit;
+    string where = $sformatf("COL_ENABLE written %0d in the first cycle after an otn reset", enable_after);
+    framer_mode = FRAMER_EAGER;
+    if (enable_before) enable_column_port();
+    else write_register(REG_CTRL, 32'h0000_0001);
+    pulse_otn_reset(5, 1'b0);
+    if (enable_after) enable_column_port(1'b1);
+    else write_register(REG_CTRL, 32'h0000_0001, 4'hF, 1'b1);
+    limit = $realtime + ctrl_settle_ns;
+    while ($realtime < limit || $realtime < otn_keep_after) @(posedge clk_dsp);
+    requests_before = requests_accepted;
+    for (int i = 0; i < 2; i++) void'(queue_frame(rng.range(1000, 3000), rng.range(0, 8), rng.range(0, 8), 2));
+    if (!enable_after) begin
+      expect_no_avail(1200, where);
+      enable_column_port();
+    end
+    expect_avail(where, requests_before);
+    wait_delivered();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1173,6 +1557,10 @@ module rxdf_tb;
         fail($sformatf("%s: col_avail rose with CTRL.COL_ENABLE at 0", where));
         break;
       end
+      if (col_state == COL_IDLE && col_otucn !== 3'd0) begin
+        fail($sformatf("%s: col_otucn is %0d with a frame held and not offered", where, col_otucn));
+        break;
+      end
     end
     read_register(REG_STATUS, status);
     if (status[15:8] < 16) fail($sformatf("%s: the buffer holds %0d words, too few to show COL_ENABLE", where, status[15:8]));
@@ -1292,9 +1680,12 @@ module rxdf_tb;
       end
     join
     irq_enable_model = 7'h55;
-    expect_avail("after the cfg reset", requests_before);
+    expect_no_avail(1200, "cfg reset with COL_ENABLE at 0");
     expect_register(REG_IRQ_ENABLE, 32'h0000_0055, "IRQ_ENABLE after the cfg reset");
     expect_register(REG_CTRL, CTRL_RESET, "CTRL after the cfg reset");
+    requests_before = requests_accepted;
+    enable_column_port();
+    expect_avail("COL_ENABLE written 1 after the cfg reset", requests_before);
     wait_delivered();
     retire_dropped();
     expected.frames_dropped_min = 2;
@@ -1302,6 +1693,165 @@ module rxdf_tb;
     expected.words_discarded_unknown = 1'b1;
     expected.irq_unknown |= 7'(1 << IRQ_WORDS_DISCARDED) | 7'(1 << IRQ_FRAME_DROPPED);
     check_counters("reset_cfg");
+
+    reset_cfg_column_enable();
+    reset_all_cfg_last();
+    reset_all_checked("all three resets released cfg, otn, dsp", 10.0, 30.0, 50.0);
+    reset_all_checked("all three resets released dsp, then cfg and otn together", 40.0, 40.0, 10.0);
+    reset_all_checked("all three resets released cfg and otn together, then dsp", 15.0, 15.0, 45.0);
+    reset_all_checked("all three resets released together", 20.0, 20.0, 20.0);
+  endtask
+
+  // All three resets in the given order, then two frames held: CTRL reads 1
+  // and nothing is offered until COL_ENABLE is written 1
+  task automatic reset_all_checked(string where, real cfg_ns, real otn_ns, real dsp_ns);
+    int requests_before;
+    settle_irq_bits();
+    framer_mode = FRAMER_EAGER;
+    reset_all(cfg_ns, otn_ns, dsp_ns);
+    while ($realtime < otn_keep_after || $realtime < flush_fall_until) @(posedge clk_dsp);
+    expect_flush_done(where);
+    for (int i = 0; i < 2; i++) void'(queue_frame(900, 20, 20, 2));
+    expect_no_avail(1200, where);
+    expect_register(REG_CTRL, CTRL_RESET, {"CTRL after ", where});
+    requests_before = requests_accepted;
+    enable_column_port();
+    expect_avail({"COL_ENABLE written 1 after ", where}, requests_before);
+    wait_delivered();
+    check_counters(where);
+  endtask
+
+  task automatic wait_offered(string where);
+    realtime limit = $realtime + ctrl_settle_ns + 2000.0 * otn_period;
+    while (!(col_avail === 1'b1 && col_state == COL_IDLE) && $realtime < limit) @(posedge clk_otn);
+    if (col_avail !== 1'b1) fail($sformatf("%s: no frame was offered", where));
+  endtask
+
+  // A cfg reset alone clears COL_ENABLE on the otn side. The frame in
+  // delivery, and one requested while col_avail is still 1, are completed;
+  // an offered frame is withdrawn and kept for the next offer.
+  task automatic reset_cfg_column_enable();
+    rxdf_frame cut;
+    rxdf_frame offered;
+    int requests_before;
+    int fall_offset;
+    int accepted[$];
+    int ignored[$];
+    realtime limit;
+    settle_irq_bits();
+    framer_mode = FRAMER_EAGER;
+    for (int i = 0; i < 10; i++) void'(queue_frame(900, 20, 20, 2));
+
+    // Frame in delivery
+    wait_column_frame_started(300);
+    cut = col_frame;
+    pulse_cfg_reset(4);
+    expect_register(REG_CTRL, CTRL_RESET, "CTRL after a cfg reset during a frame");
+    while (last_completed != cut && $realtime < cfg_reset_end_time + 2000.0 * otn_period) @(posedge clk_otn);
+    if (last_completed != cut || last_completed_zeroed)
+      fail("the frame in delivery at a cfg reset was not completed");
+    expect_no_avail(600, "cfg reset during a frame");
+
+    // Offered frame withdrawn, with a request in the first cycle without col_avail
+    framer_mode = FRAMER_OFF;
+    enable_column_port();
+    wait_offered("COL_ENABLE written 1 after a cfg reset");
+    offered = next_certain_frame();
+    repeat (20) @(posedge clk_otn);
+    fall_request_cycle = -1;
+    framer_mode = FRAMER_ON_FALL;
+    pulse_cfg_reset(4);
+    limit = $realtime + ctrl_settle_ns + 20.0 * otn_period;
+    while (fall_request_cycle < 0 && $realtime < limit) @(posedge clk_otn);
+    framer_mode = FRAMER_OFF;
+    fall_offset = int'(fall_request_cycle - cfg_reset_end_cycle);
+    if (fall_request_cycle < 0) begin
+      fail("col_avail did not fall after a cfg reset with a frame offered");
+      fall_offset = 10;
+    end else begin
+      $display("NOTE col_avail fell %0.1f ns after the cfg reset ended, in otn cycle %0d", fall_request_time - cfg_reset_end_time, fall_offset);
+      if (fall_request_time - cfg_reset_end_time > 40.0 * 2.0 * dsp_period + 2.0 * otn_period)
+        fail("col_avail fell later than 40 clk_cfg cycles and one clk_otn cycle after a cfg reset");
+    end
+    expect_register(REG_CTRL, CTRL_RESET, "CTRL after a cfg reset with a frame offered");
+    expect_no_avail(300, "cfg reset with a frame offered");
+    framer_mode = FRAMER_EAGER;
+    requests_before = requests_accepted;
+    enable_column_port();
+    expect_avail("the withdrawn frame offered again", requests_before);
+    while (col_state == COL_WAIT_SOF) @(posedge clk_otn);
+    if (col_frame != offered && last_completed != offered)
+      fail("the frame offered again is not the one withdrawn by the cfg reset");
+    while (col_state != COL_IDLE) @(posedge clk_otn);
+
+    // Requests swept across the cycle in which the offer is withdrawn
+    framer_mode = FRAMER_MANUAL;
+    manual_request = 1'b0;
+    for (int offset = fall_offset - 3; offset <= fall_offset + 3; offset++) begin
+      if (offset < 1) continue;
+      if (!col_enable_model) enable_column_port();
+      wait_offered("COL_ENABLE at 1 in the request sweep");
+      requests_before = requests_accepted;
+      pulse_cfg_reset(4);
+      repeat (offset - 1) @(posedge clk_otn);
+      manual_pulse(1);
+      repeat (3) @(posedge clk_otn);
+      if (requests_accepted != requests_before) accepted.push_back(offset);
+      else ignored.push_back(offset);
+      while (col_state != COL_IDLE) @(posedge clk_otn);
+    end
+    $display("NOTE request sweep after a cfg reset (otn cycles from its end): accepted at %p, ignored at %p", accepted, ignored);
+    if (accepted.size() == 0 || ignored.size() == 0) fail("the request sweep did not span the withdrawal of the offer");
+
+    // CTRL written in the first clk_cfg cycle after a cfg reset
+    framer_mode = FRAMER_OFF;
+    if (!col_enable_model) enable_column_port();
+    wait_offered("COL_ENABLE at 1 before a cfg reset");
+    pulse_cfg_reset(4);
+    enable_column_port(1'b1);
+    expect_register(REG_CTRL, 32'h0000_0003, "CTRL written in the first cycle after a cfg reset");
+    limit = $realtime + ctrl_settle_ns;
+    while ($realtime < limit) @(posedge clk_otn);
+    repeat (200) begin
+      @(negedge clk_otn);
+      if (col_avail !== 1'b1) begin
+        fail("the frame was not offered after COL_ENABLE was written 1 in the first cycle after a cfg reset");
+        break;
+      end
+    end
+    framer_mode = FRAMER_EAGER;
+    wait_delivered();
+    check_counters("reset_cfg and COL_ENABLE");
+  endtask
+
+  // All three resets, ending otn, dsp, then cfg, with frames arriving while
+  // rst_cfg_n is still low. Nothing may be offered until COL_ENABLE is written.
+  task automatic reset_all_cfg_last();
+    int requests_before;
+    settle_irq_bits();
+    framer_mode = FRAMER_EAGER;
+    col_enable_model = 1'b0;
+    col_enable_time = -1.0e6;
+    fork
+      pulse_cfg_reset(1200);
+      begin
+        fork
+          pulse_otn_reset(5, 1'b0);
+          pulse_dsp_reset(12);
+        join
+        while ($realtime < otn_keep_after) @(posedge clk_dsp);
+        for (int i = 0; i < 3; i++) void'(queue_frame(900, 20, 20, 2));
+        repeat (400) @(posedge clk_dsp);
+        if (!cfg_pin_low) fail("rst_cfg_n rose before the frames after the other resets arrived");
+      end
+    join
+    expect_register(REG_CTRL, CTRL_RESET, "CTRL after all three resets, cfg last");
+    expect_no_avail(1200, "all three resets, cfg last");
+    requests_before = requests_accepted;
+    enable_column_port();
+    expect_avail("COL_ENABLE written 1 after all three resets", requests_before);
+    wait_delivered();
+    check_counters("reset_cfg after all three resets");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1373,7 +1923,7 @@ module rxdf_tb;
     // Reset values and read-only registers
     expect_register(REG_ID, ID_VALUE, "ID");
     expect_register(12'h003, ID_VALUE, "ID at 0x003");
-    expect_register(REG_CTRL, CTRL_RESET, "CTRL at reset");
+    expect_register(REG_CTRL, 32'(ctrl_model), "CTRL with the column port enabled");
     expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE at reset");
     expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at reset");
     repeat (60) @(posedge clk_cfg);
@@ -1404,10 +1954,31 @@ module rxdf_tb;
     axil_write(REG_IRQ_ENABLE, 32'h0000_0021, 4'hF, response, 5, 0, 3);
     irq_enable_model = 7'h21;
     expect_register(REG_IRQ_ENABLE, 32'h21, "IRQ_ENABLE written data first");
-    write_register(REG_CTRL, 32'hFFFF_FFFF, 4'b0000);
-    expect_register(REG_CTRL, CTRL_RESET, "CTRL after a write without strobes");
+    write_register(REG_CTRL, 32'h0000_0000, 4'b1110);
+    expect_register(REG_CTRL, 32'h0000_0003, "CTRL after a write without byte 0");
+    write_register(REG_CTRL, 32'hFFFF_FFFD);
+    expect_register(REG_CTRL, 32'h0000_0001, "CTRL with reserved bits written");
     write_register(REG_CTRL, 32'hFFFF_FFFF);
-    expect_register(REG_CTRL, CTRL_RESET, "CTRL with reserved bits written");
+    expect_register(REG_CTRL, 32'h0000_0003, "CTRL with every bit written");
+
+    // A write offered 2 to 5 cycles after a CTRL write, within the wait bound
+    begin
+      int waits[$];
+      for (int gap = 2; gap <= 5; gap++) begin
+        fork
+          write_register(REG_CTRL, 32'h0000_0003);
+          begin
+            int count_before = write_accept_count;
+            do @(posedge clk_cfg); while (write_accept_count == count_before);
+            repeat (gap - 1) @(posedge clk_cfg);
+            write_register(REG_IRQ_ENABLE, 32'h0000_0021, 4'hF, 1'b1);
+          end
+        join
+        waits.push_back(write_wait_last);
+      end
+      $display("NOTE writes offered 2 to 5 cycles after a CTRL write waited %s clk_cfg cycles", list_text(waits));
+      expect_register(REG_IRQ_ENABLE, 32'h0000_0021, "IRQ_ENABLE written right after CTRL");
+    end
 
     // Read and write of one register offered in the same cycle
     fork
@@ -1580,8 +2151,43 @@ module rxdf_tb;
   // I = 731 in blocks of 1000 carries 0.731 information per word, about
   // 421 Gb/s at full rate.
   task automatic test_linerate();
+    logic [31:0] status;
+    int requests_before;
+    realtime limit;
+
+    // COL_ENABLE still at its reset value: the frame is held and not offered,
+    // and the input stops only at the headroom, counting the first two groups
+    // as read
     framer_mode = FRAMER_EAGER;
     stall_check = 1'b1;
+    stall_exact_level = 1'b1;
+    exact_read_words = 2 * 4;
+    void'(queue_frame(731, 134, 135, 4));
+    limit = $realtime + 5000.0 * time_scale;
+    while (stall_headroom_cycles < 200 && $realtime < limit) @(posedge clk_dsp);
+    $display("NOTE first input stall at headroom with %0d words taken in, %0d in the buffer; at most %0d in the buffer",
+             first_headroom_level + exact_read_words, first_headroom_level, exact_level_max);
+    if (stall_headroom_cycles == 0) fail("the input never stalled with COL_ENABLE at 0");
+    if (stall_cycles != 0) fail($sformatf("the input stalled for %0d cycles with COL_ENABLE at 0 and the buffer short of full", stall_cycles));
+    read_register(REG_STATUS, status);
+    if (status[3:0] !== 4'b0000 || status[15:8] < BUFFER_WORDS - HEADROOM || status[15:8] > BUFFER_WORDS)
+      fail($sformatf("STATUS reads 0x%08h with the buffer full and COL_ENABLE at 0", status));
+    if (status[15:8] != info_words_in - exact_read_words)
+      fail($sformatf("BUFFER_LEVEL reads %0d with %0d words taken in and the first two groups read",
+                     status[15:8], info_words_in));
+    if (requests_accepted != 0) fail("a frame was requested with COL_ENABLE at 0");
+    stall_exact_level = 1'b0;
+    requests_before = requests_accepted;
+    enable_column_port();
+    expect_avail("COL_ENABLE written 1 with a full buffer", requests_before);
+    wait_delivered();
+    $display("NOTE input stalls with COL_ENABLE written late: %0d unexplained, %0d for passes, %0d at headroom",
+             stall_cycles, stall_pass_cycles, stall_headroom_cycles);
+    stall_pass_cycles = 0;
+    stall_headroom_cycles = 0;
+    check_counters("linerate with COL_ENABLE written late");
+
+    // OTUC4 at line rate
     void'(queue_frame(731, 134, 135, 4));
     void'(queue_frame(731, 134, 135, 4));
     wait_delivered();
@@ -1613,6 +2219,7 @@ module rxdf_tb;
   endtask
 
   task automatic test_requests();
+    realtime limit;
     framer_mode = FRAMER_MANUAL;
 
     // Early: nothing offered yet
@@ -1627,6 +2234,16 @@ module rxdf_tb;
     while (col_avail !== 1'b1) @(posedge clk_otn);
     repeat (300) @(posedge clk_otn);
     if (col_avail !== 1'b1) fail("col_avail fell while its frame waited for a request");
+
+    // A write of COL_ENABLE = 0 withdraws the offer and keeps the frame
+    write_register(REG_CTRL, 32'h0000_0001);
+    limit = $realtime + ctrl_settle_ns;
+    while (col_avail === 1'b1 && $realtime < limit) @(posedge clk_otn);
+    expect_no_avail(300, "COL_ENABLE written 0 with a frame offered");
+    enable_column_port();
+    limit = $realtime + ctrl_settle_ns;
+    while (col_avail !== 1'b1 && $realtime < limit) @(posedge clk_otn);
+    if (col_avail !== 1'b1) fail("the withdrawn frame was not offered again after COL_ENABLE was written 1");
     manual_pulse(1);
 
     // Repeated within the frame
@@ -1663,7 +2280,80 @@ module rxdf_tb;
       manual_pulse(1);
       check_counters("requests single ignored request");
     end
+
+    request_as_offer_withdrawn();
+    framer_mode = FRAMER_EAGER;
+  endtask
+
+  // A write of COL_ENABLE = 0 with a frame offered, and one request the given
+  // number of otn cycles after the write is accepted
+  task automatic request_after_clearing_write(int offset);
+    fork
+      write_register(REG_CTRL, 32'h0000_0001);
+      begin
+        int count_before = write_accept_count;
+        do @(posedge clk_otn); while (write_accept_count == count_before);
+        while (otn_cycle < write_accept_otn_cycle + offset) @(posedge clk_otn);
+        manual_request = 1'b1;
+        @(posedge clk_otn);
+        manual_request = 1'b0;
+      end
+    join
+  endtask
+
+  // Requests swept across the cycle in which a write of COL_ENABLE = 0
+  // withdraws the offer, until one lands in the last cycle with col_avail at
+  // 1. That request is accepted and its frame delivered in full.
+  task automatic request_as_offer_withdrawn();
+    int fall_offset;
+    int hits = 0;
+    int accepted[$];
+    int ignored[$];
+    framer_mode = FRAMER_OFF;
+    manual_request = 1'b0;
+    void'(queue_frame(1000, 10, 10, 2));
+    enable_column_port();
+    wait_offered("before a write of COL_ENABLE = 0");
+
+    // Cycle of the fall, with an ignored request in the first cycle at 0
+    fall_request_cycle = -1;
+    framer_mode = FRAMER_ON_FALL;
+    write_register(REG_CTRL, 32'h0000_0001);
+    while (fall_request_cycle < 0 && $realtime < col_enable_fall_until) @(posedge clk_otn);
+    framer_mode = FRAMER_MANUAL;
+    if (fall_request_cycle < 0) begin
+      fail("col_avail did not fall after a write of COL_ENABLE = 0");
+      return;
+    end
+    fall_offset = int'(fall_request_cycle - write_accept_otn_cycle);
+
+    for (int pass = 0; pass < 4 && hits == 0; pass++) begin
+      for (int offset = fall_offset - 3; offset <= fall_offset + 1; offset++) begin
+        int requests_before = requests_accepted;
+        int withdrawn_before = withdrawn_accepts;
+        if (expect_queue.size() + item_queue.size() < 2) void'(queue_frame(1000, 10, 10, 2));
+        enable_column_port();
+        wait_offered("before a write of COL_ENABLE = 0");
+        request_after_clearing_write(offset);
+        repeat (4) @(posedge clk_otn);
+        if (requests_accepted != requests_before) accepted.push_back(offset);
+        else ignored.push_back(offset);
+        if (withdrawn_accepts != withdrawn_before) begin
+          hits++;
+          while (col_state != COL_IDLE) @(posedge clk_otn);
+          if (last_completed != withdrawn_frame || last_completed_zeroed)
+            fail("the frame requested in the last cycle with col_avail at 1 was not delivered in full");
+        end
+        while (col_state != COL_IDLE) @(posedge clk_otn);
+      end
+    end
+    $display("NOTE requests around a write of COL_ENABLE = 0 (otn cycles from the write, first at 0 is %0d): accepted at %s, ignored at %s, %0d in the last cycle at 1",
+             fall_offset, list_text(accepted), list_text(ignored), hits);
+    if (hits == 0) fail("no request landed in the last cycle with col_avail at 1 before a write of COL_ENABLE = 0 took effect");
+    enable_column_port();
     framer_mode = FRAMER_EAGER;
+    wait_delivered();
+    check_counters("requests around a write of COL_ENABLE = 0");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1698,6 +2388,8 @@ module rxdf_tb;
     join_none
     // Let any flush that follows the first reset end before traffic starts
     repeat (150) slower_edge();
+    expect_register(REG_CTRL, CTRL_RESET, "CTRL after all three resets");
+    if (test_name != "linerate") enable_column_port();
     case (test_name)
       "workload":    test_workload();
       "rates":       test_rates();
@@ -1714,6 +2406,7 @@ module rxdf_tb;
     endcase
     repeat (20) @(posedge clk_otn);
     $display("NOTE %0d frames accepted, %0d delivered, %0d dropped", frame_number, frames_delivered, frames_dropped_seen);
+    $display("NOTE %0d writes waited at most %0d clk_cfg cycles from their valids (bound %0d)", write_wait_checked, write_wait_max, WRITE_WAIT_BOUND);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish;
