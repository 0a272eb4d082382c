// ----------------------------------------------------------------------------
// rxdf_tb.sv : self-checking top-level testbench of rxdf
// ----------------------------------------------------------------------------

module rxdf_tb;
  import rxdf_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  `include "rxdf_tb_ports.svh"

  rxdf dut (.*);

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string         test_name = "workload";
  int            seed = 1;
  real           dsp_period = 0.8888;
  real           otn_period = 1.0;
  real           otn_phase = 0.0;
  rxdf_random    rng;
  int            errors = 0;

  // Inputs change this long after the edge that starts their cycle, like a
  // register's output, so no process order at the edge can matter.
  localparam real DRIVE_DELAY = 0.1;

  // Bounds that follow the clock periods, set once the periods are known
  real           delivery_margin_ns;
  real           flush_bound_ns;
  real           ctrl_settle_ns;
  real           time_scale;

  function automatic void set_bounds();
    real slower = (dsp_period > otn_period) ? dsp_period : otn_period;

    // Delivery lags the input by the pipelines and the pointer crossing; a
    // group written this long ago must be readable.
    delivery_margin_ns = 22.0 * dsp_period + 20.0 * otn_period;

    // A flush ends within 64 cycles of the slower clock after its reset ends.
    flush_bound_ns = 64.0 * slower + 10.0;

    // The otn side follows CTRL within 40 clk_cfg cycles.
    ctrl_settle_ns = 40.0 * 2.0 * dsp_period + 10.0 * otn_period;

    // Time-outs and the watchdog stretch with the slower clock
    time_scale = (dsp_period / 0.8888 > otn_period) ? dsp_period / 0.8888 : otn_period;
    if (time_scale < 1.0) time_scale = 1.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == 30) $display("BENCH FAIL further failures not shown");
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and reset edge counts
  // --------------------------------------------------------------------------
  // clk_cfg toggles at every rising edge of clk_dsp in the same process, so
  // their rising edges coincide exactly.
  longint        dsp_cycle = 0;
  longint        otn_cycle = 0;
  longint        cfg_cycle = 0;
  bit            dsp_pin_low = 1'b1;
  bit            otn_pin_low = 1'b1;
  bit            cfg_pin_low = 1'b1;
  int            dsp_fall_edges = 0;
  int            dsp_rise_edges = 100;
  int            otn_fall_edges = 0;
  int            otn_rise_edges = 100;
  int            cfg_fall_edges = 0;
  int            cfg_rise_edges = 100;
  bit            checks_on = 1'b0;

  task automatic run_dsp_and_cfg_clocks();
    forever begin
      #(dsp_period / 2.0);
      clk_dsp = 1'b1;
      clk_cfg = ~clk_cfg;
      dsp_cycle++;
      if (dsp_fall_edges < 100) dsp_fall_edges++;
      if (dsp_rise_edges < 100) dsp_rise_edges++;
      if (clk_cfg) begin
        cfg_cycle++;
        if (cfg_fall_edges < 100) cfg_fall_edges++;
        if (cfg_rise_edges < 100) cfg_rise_edges++;
      end
      #(dsp_period / 2.0);
      clk_dsp = 1'b0;
    end
  endtask

  task automatic run_otn_clock();
    #(otn_phase);
    forever begin
      #(otn_period / 2.0);
      clk_otn = 1'b1;
      otn_cycle++;
      if (otn_fall_edges < 100) otn_fall_edges++;
      if (otn_rise_edges < 100) otn_rise_edges++;
      #(otn_period / 2.0);
      clk_otn = 1'b0;
    end
  endtask

  // Sampled mid-cycle: handshake registers are cleared from the third edge
  // after the pin falls and held up to the fourth edge after it rises; the
  // rest of the domain one edge later.
  function automatic bit handshake_held(bit pin_low, int fall_edges, int rise_edges);
    return pin_low ? (fall_edges >= 3) : (rise_edges <= 3);
  endfunction

  function automatic bit logic_held(bit pin_low, int fall_edges, int rise_edges);
    return pin_low ? (fall_edges >= 4) : (rise_edges <= 3);
  endfunction

  function automatic bit dsp_held();
    return handshake_held(dsp_pin_low, dsp_fall_edges, dsp_rise_edges);
  endfunction

  function automatic bit otn_held();
    return handshake_held(otn_pin_low, otn_fall_edges, otn_rise_edges);
  endfunction

  function automatic bit cfg_held();
    return handshake_held(cfg_pin_low, cfg_fall_edges, cfg_rise_edges);
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------
  rxdf_counters  expected = new();
  rxdf_frame     item_queue[$];
  rxdf_frame     expect_queue[$];
  int            frame_number = 0;
  bit            last_desc_known = 1'b0;

  // Stream side
  bit            driver_busy = 1'b0;
  rxdf_frame     driver_frame;
  int            driver_word = -1;
  bit            dsp_abort = 1'b0;
  bit            in_bad_frame = 1'b0;
  bit            trace = 1'b0;
  bit            dsp_marking = 1'b0;
  realtime       otn_keep_after = 0;
  event          descriptor_event;
  longint        info_words_in = 0;
  longint        column_words_out = 0;
  bit            pass_stall_allowed[longint];
  longint        pass_free_cycle = 0;
  bit            stall_check = 1'b0;
  longint        stall_cycles = 0;
  longint        stall_pass_cycles = 0;
  longint        stall_headroom_cycles = 0;
  longint        level_estimate_max = 0;

  // Column side
  typedef enum {COL_IDLE, COL_WAIT_SOF, COL_FRAME} col_state_t;
  typedef enum {FRAMER_OFF, FRAMER_EAGER, FRAMER_LATE, FRAMER_MANUAL} framer_mode_t;
  col_state_t    col_state = COL_IDLE;
  rxdf_frame     col_frame;
  int            col_index = 0;
  bit            col_zero_mode = 1'b0;
  bit            col_frame_zeroed = 1'b0;
  longint        col_accept_cycle = 0;
  longint        col_first_cycle = 0;
  longint        col_end_cycle = -10;
  bit            col_accept_prev = 1'b0;
  bit            col_bound_reported = 1'b0;
  framer_mode_t  framer_mode = FRAMER_EAGER;
  int            framer_delay = 0;
  int            avail_cycles = 0;
  bit            framer_request = 1'b0;
  bit            manual_request = 1'b0;
  bit            request_after_otn_reset = 1'b0;
  bit            col_enable_model = 1'b1;
  realtime       col_enable_time = 0;
  int            frames_dropped_seen = 0;
  int            frames_delivered = 0;
  int            requests_accepted = 0;
  int            measured_frames = 0;
  longint        measured_cycles_max = 0;
  rxdf_frame     last_completed;
  bit            last_completed_zeroed = 1'b0;

  // --------------------------------------------------------------------------
  // Decoder stream driver
  // --------------------------------------------------------------------------
  // Beats are presented after a rising edge and judged mid-cycle.
  task automatic send_beat(word_t data, bit user, bit last, output bit accepted);
    #(DRIVE_DELAY);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    forever begin
      @(negedge clk_dsp);
      if (s_axis_tready === 1'b1 && !dsp_held()) begin
        @(posedge clk_dsp);
        accepted = 1'b1;
        return;
      end
      if (dsp_abort) begin
        accepted = 1'b0;
        return;
      end
    end
  endtask

  function automatic void count_discarded(int words);
    expected.words_discarded += words;
    if (words > 0) expected.set_irq(IRQ_WORDS_DISCARDED);
  endfunction

  function automatic void descriptor_accepted(rxdf_frame f);
    take_passes(1);
    f.number = frame_number++;
    f.accept_time = $realtime;
    if (trace) $display("TRACE %0.3f ns: descriptor of %s accepted", $realtime, f.describe());
    if (!f.in_range) begin
      expected.desc_errors++;
      expected.set_irq(IRQ_DESC_ERROR);
      return;
    end
    expected.frames_in++;
    expected.last_desc0 = {f.short_len[15:0], f.info_len[15:0]};
    expected.last_desc1 = {13'd0, f.otucn[2:0], f.pad_len[15:0]};
    last_desc_known = 1'b1;
    if (f.padded) begin
      expected.frames_padded++;
      expected.set_irq(IRQ_FRAME_PADDED);
      f.gap_exempt = 1'b1;
    end
    if (f.truncated) begin
      expected.frames_truncated++;
      expected.set_irq(IRQ_FRAME_TRUNCATED);
      count_discarded(f.extra_words);
    end
    if (dsp_marking) begin
      f.may_drop = 1'b1;
      f.may_zero = 1'b1;
    end
    if ($realtime < otn_keep_after) f.may_drop = 1'b1;
    expect_queue.push_back(f);
    -> descriptor_event;
  endfunction

  // Beats go through the fill map one after another, from the cycle after
  // their handshake or the end of the beat before, whichever is later. Only
  // the extra passes of a word hold tready low, each in one cycle.
  function automatic void take_passes(int passes);
    longint first = (dsp_cycle + 1 > pass_free_cycle) ? dsp_cycle + 1 : pass_free_cycle;
    for (longint c = first; c < first + passes - 1; c++) pass_stall_allowed[c] = 1'b1;
    pass_free_cycle = first + passes;
    if (trace && passes > 1) $display("TRACE beat accepted in cycle %0d with %0d passes from cycle %0d", dsp_cycle, passes, first);
  endfunction

  function automatic void body_accepted(rxdf_frame f, int runs, int words_done, ref int words_before);
    int passes = f.passes(runs);
    take_passes(passes);
    for (int k = words_before; k < words_done; k++) f.word_ready_time[k] = $realtime;
    info_words_in += words_done - words_before;
    words_before = words_done;
  endfunction

  task automatic drive_item(rxdf_frame f);
    bit accepted;
    int words_done = 0;
    driver_frame = f;
    driver_word = -1;
    case (f.kind)
      ITEM_JUNK: begin
        for (int w = 0; w < f.junk_words; w++) begin
          driver_word = w;
          send_beat(f.junk_word(w), 1'b0, w == f.junk_words - 1, accepted);
          if (!accepted) return;
          if (!in_bad_frame) count_discarded(1);
        end
      end

      ITEM_FRAME: begin
        send_beat(f.descriptor_word(), 1'b1, f.tlast_word == -1, accepted);
        if (!accepted) return;
        descriptor_accepted(f);
        in_bad_frame = !f.in_range;
        if (!f.in_range) begin
          for (int w = 0; w < f.junk_words; w++) begin
            driver_word = w;
            send_beat(f.junk_word(w), 1'b0, w == f.junk_words - 1, accepted);
            if (!accepted) return;
          end
          return;
        end
        f.body_start();
        for (int w = 0; w < f.sent_words; w++) begin
          word_t data;
          int runs = 0;
          int done = words_done;
          driver_word = w;
          if (w < f.body_words) data = f.next_body_word(runs, done);
          else data = f.junk_word(w);
          send_beat(data, 1'b0, w == f.tlast_word, accepted);
          if (!accepted) return;
          body_accepted(f, runs, done, words_done);
        end
        // Pad words are made by the block; count them as written at once.
        if (f.padded) info_words_in += f.column_words - words_done;
      end
    endcase
  endtask

  task automatic run_driver();
    forever begin
      if (item_queue.size() > 0) begin
        rxdf_frame f = item_queue.pop_front();
        driver_busy = 1'b1;
        drive_item(f);
        if (dsp_abort) begin
          // The beat stays offered through the reset; the next item starts
          // in the first cycle after it.
          do @(posedge clk_dsp); while (dsp_pin_low || dsp_rise_edges < 3);
        end
        driver_busy = 1'b0;
        driver_word = -1;
      end else begin
        #(DRIVE_DELAY);
        s_axis_tvalid <= 1'b0;
        s_axis_tuser <= 1'b0;
        s_axis_tlast <= 1'b0;
        @(posedge clk_dsp);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream monitor
  // --------------------------------------------------------------------------
  always @(negedge clk_dsp) begin
    longint level;
    level = info_words_in - column_words_out + 16;
    if (checks_on) begin
      if (dsp_held() && s_axis_tready !== 1'b0)
        fail("s_axis_tready is not 0 while the dsp domain is in reset");
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (stall_check && s_axis_tvalid && s_axis_tready === 1'b0) begin
        if (level > level_estimate_max) level_estimate_max = level;
        if (trace) $display("TRACE stall in cycle %0d", dsp_cycle);
        if (pass_stall_allowed.exists(dsp_cycle)) begin
          stall_pass_cycles++;
        end else if (level >= BUFFER_WORDS - HEADROOM) begin
          stall_headroom_cycles++;
        end else begin
          stall_cycles++;
          if (stall_cycles <= 5)
            $display("NOTE input stall at %0.3f ns, frame %0d word %0d, level estimate %0d",
                     $realtime, driver_frame == null ? -1 : driver_frame.number, driver_word, level);
        end
      end else if (stall_check) begin
        if (level > level_estimate_max) level_estimate_max = level;
      end
    end
    if (pass_stall_allowed.exists(dsp_cycle)) pass_stall_allowed.delete(dsp_cycle);
  end

  // --------------------------------------------------------------------------
  // Column monitor and framer
  // --------------------------------------------------------------------------
  function automatic rxdf_frame next_certain_frame();
    foreach (expect_queue[i]) begin
      if (expect_queue[i].must_drop) continue;
      if (expect_queue[i].may_drop) return null;
      return expect_queue[i];
    end
    return null;
  endfunction

  function automatic bit first_word_matches(rxdf_frame f);
    if (col_data === f.column_word(0)) return 1'b1;
    return f.may_zero && col_data === '0;
  endfunction

  function automatic void start_column_frame();
    rxdf_frame f = null;
    while (expect_queue.size() > 0) begin
      rxdf_frame head = expect_queue[0];
      if (head.must_drop || (head.may_drop && !first_word_matches(head))) begin
        void'(expect_queue.pop_front());
        frames_dropped_seen++;
        continue;
      end
      f = expect_queue.pop_front();
      break;
    end
    if (f == null) begin
      fail("col_sof with no frame expected");
      col_state = COL_IDLE;
      return;
    end
    col_frame = f;
    col_index = 0;
    col_zero_mode = 1'b0;
    col_frame_zeroed = 1'b0;
    col_first_cycle = otn_cycle;
    col_state = COL_FRAME;
    if (otn_cycle - col_accept_cycle > 7)
      fail($sformatf("first column word of %s came %0d cycles after its request (at most 7)",
                     f.describe(), otn_cycle - col_accept_cycle));
  endfunction

  function automatic void end_column_frame();
    if (trace) $display("TRACE %0.3f ns: %s delivered%s", $realtime, col_frame.describe(), col_frame_zeroed ? " with zeros" : "");
    expected.frames_out++;
    frames_delivered++;
    if (col_frame_zeroed) begin
      expected.frames_zeroed++;
      expected.set_irq(IRQ_FRAME_ZEROED);
    end
    if (col_frame.otucn == 4 && !col_frame.gap_exempt && !col_frame.may_zero && col_frame.number >= 0) begin
      longint cycles = otn_cycle - col_first_cycle + 1;
      if (col_frame.seed[31]) begin
        measured_frames++;
        if (cycles > measured_cycles_max) measured_cycles_max = cycles;
      end
    end
    last_completed = col_frame;
    last_completed_zeroed = col_frame_zeroed;
    col_state = COL_IDLE;
    col_frame = null;
    col_end_cycle = otn_cycle;
  endfunction

  function automatic void check_column_word();
    word_t expect_word = col_frame.column_word(col_index);
    if (col_sof !== (col_index == 0))
      fail($sformatf("col_sof is %b on word %0d of %s", col_sof, col_index, col_frame.describe()));
    if (col_otucn !== col_frame.otucn[2:0])
      fail($sformatf("col_otucn is %0d during %s", col_otucn, col_frame.describe()));
    if (col_zero_mode) begin
      if (col_data !== '0) fail($sformatf("word %0d of %s is not 0 after its zero words began", col_index, col_frame.describe()));
    end else if (col_data !== expect_word) begin
      if (col_frame.may_zero && col_data === '0) begin
        col_zero_mode = 1'b1;
        col_frame_zeroed = 1'b1;
      end else begin
        int first_byte = -1;
        for (int j = 0; j < 64; j++) if (first_byte < 0 && col_data[8*j +: 8] !== expect_word[8*j +: 8]) first_byte = j;
        fail($sformatf("column word %0d of %s differs from byte %0d: seen %h expected %h",
                       col_index, col_frame.describe(), first_byte, col_data[8*first_byte +: 8], expect_word[8*first_byte +: 8]));
      end
    end
    if (col_eof !== (col_index == col_frame.column_words - 1))
      fail($sformatf("col_eof is %b on word %0d of %s", col_eof, col_index, col_frame.describe()));
    col_index++;
    column_words_out++;
    if (col_index == col_frame.column_words || col_eof === 1'b1) end_column_frame();
  endfunction

  function automatic void check_column_gap();
    int group_last;
    if (col_zero_mode) begin
      fail($sformatf("col_valid fell among the zero words of %s", col_frame.describe()));
      return;
    end
    if (col_frame.gap_exempt || col_frame.may_zero) return;
    group_last = (col_index / int'(col_frame.otucn)) * int'(col_frame.otucn) + int'(col_frame.otucn) - 1;
    if (col_frame.word_ready_time[group_last] != 0 &&
        $realtime - col_frame.word_ready_time[group_last] > delivery_margin_ns)
      fail($sformatf("col_valid is 0 before word %0d of %s although its group was written %0.1f ns ago",
                     col_index, col_frame.describe(), $realtime - col_frame.word_ready_time[group_last]));
  endfunction

  always @(negedge clk_otn) begin
    bit accept;
    rxdf_frame head;
    if (checks_on) begin
      if (otn_held()) begin
        if (col_valid !== 1'b0 || col_sof !== 1'b0 || col_eof !== 1'b0 || col_avail !== 1'b0)
          fail("column handshake outputs are not 0 while the otn domain is in reset");
        if (logic_held(otn_pin_low, otn_fall_edges, otn_rise_edges) && col_otucn !== 3'd0)
          fail("col_otucn is not 0 while the otn domain is in reset");
        // The first cycle after the reset is outside it: a request there is
        // sampled by logic out of reset and ignored for want of col_avail.
        if (!otn_pin_low && otn_rise_edges == 3 && col_req) begin
          expected.req_ignored++;
          expected.set_irq(IRQ_REQ_IGNORED);
        end
        col_state = COL_IDLE;
        col_frame = null;
        col_accept_prev = 1'b0;
        avail_cycles = 0;
        framer_request = 1'b0;
      end else begin
        if ($isunknown({col_valid, col_sof, col_eof, col_avail}))
          fail("a column control output is unknown");

        // Request
        accept = col_req && col_avail === 1'b1 && !col_accept_prev && col_state == COL_IDLE;
        if (col_req && !accept) begin
          expected.req_ignored++;
          expected.set_irq(IRQ_REQ_IGNORED);
        end
        if (col_req && col_avail === 1'b1 && !col_accept_prev && col_state != COL_IDLE)
          fail("col_avail is 1 while a frame is being delivered");

        // Availability and col_otucn
        head = next_certain_frame();
        if (col_avail === 1'b1) begin
          if (col_state == COL_FRAME || (col_state == COL_WAIT_SOF && otn_cycle - col_accept_cycle >= 2))
            fail("col_avail is 1 after its frame was requested");
          if (!col_enable_model && $realtime - col_enable_time > ctrl_settle_ns)
            fail("col_avail is 1 while CTRL.COL_ENABLE is 0");
          if (expect_queue.size() == 0)
            fail("col_avail is 1 with no frame accepted at the input");
          else if (head != null) begin
            if (col_otucn !== head.otucn[2:0] && col_state == COL_IDLE)
              fail($sformatf("col_otucn is %0d while %s is offered", col_otucn, head.describe()));
            if (!head.gap_exempt && head.word_ready_time[2 * head.otucn - 1] == 0)
              fail($sformatf("col_avail rose before the first two groups of %s were written", head.describe()));
          end
        end

        // Column words
        if (col_state == COL_FRAME) begin
          if (col_valid === 1'b1) check_column_word();
          else begin
            if (col_otucn !== col_frame.otucn[2:0])
              fail($sformatf("col_otucn is %0d during %s", col_otucn, col_frame.describe()));
            check_column_gap();
          end
        end else begin
          if (col_valid === 1'b1) begin
            if (col_state == COL_WAIT_SOF && col_sof === 1'b1) begin
              start_column_frame();
              if (col_state == COL_FRAME) check_column_word();
            end else begin
              fail($sformatf("col_valid is 1 outside a requested frame (sof %b)", col_sof));
            end
          end else begin
            if (col_sof !== 1'b0 || col_eof !== 1'b0) fail("col_sof or col_eof is 1 without col_valid");
            if (col_state == COL_WAIT_SOF && otn_cycle - col_accept_cycle > 7 && !col_bound_reported) begin
              fail("no column word within 7 cycles of an accepted request");
              col_bound_reported = 1'b1;
            end
            if (col_avail !== 1'b1 && col_state == COL_IDLE && col_otucn !== 3'd0)
              fail($sformatf("col_otucn is %0d with no frame offered or delivered", col_otucn));
          end
        end
        if (col_valid !== 1'b1 && col_data !== '0) fail("col_data is not 0 while col_valid is 0");

        if (accept) begin
          requests_accepted++;
          col_state = COL_WAIT_SOF;
          col_accept_cycle = otn_cycle;
          col_bound_reported = 1'b0;
        end
        col_accept_prev = accept;

        // Framer model
        avail_cycles = (col_avail === 1'b1 && col_state == COL_IDLE) ? avail_cycles + 1 : 0;
        case (framer_mode)
          FRAMER_EAGER: framer_request = avail_cycles > 0 && !accept;
          FRAMER_LATE:  framer_request = avail_cycles > framer_delay && !accept;
          default:      framer_request = 1'b0;
        endcase
      end
    end
  end

  always @(posedge clk_otn) begin
    #(DRIVE_DELAY);
    if (request_after_otn_reset && !otn_pin_low && otn_rise_edges == 3) begin
      col_req <= 1'b1;
      request_after_otn_reset = 1'b0;
    end else if (otn_held()) begin
      col_req <= 1'b0;
    end else begin
      col_req <= (framer_mode == FRAMER_MANUAL) ? manual_request : framer_request;
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  logic [1:0]    ctrl_model = 2'b11;
  logic [6:0]    irq_enable_model = '0;
  longint        write_accept_cycle = -1;
  longint        read_accept_cycle = -1;
  longint        write_response_cycle = -1;
  longint        read_response_cycle = -1;
  bit            bvalid_prev = 1'b0;
  bit            bready_prev = 1'b0;
  bit            rvalid_prev = 1'b0;
  bit            rready_prev = 1'b0;
  logic [31:0]   rdata_prev = '0;
  logic [1:0]    bresp_prev = '0;

  task automatic cfg_edge();
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [1:0] response,
                            input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    cfg_edge();
    fork
      begin
        repeat (address_delay) cfg_edge();
        s_axil_awaddr <= address;
        s_axil_awvalid <= 1'b1;
        do @(negedge clk_cfg); while (s_axil_awready !== 1'b1 || cfg_held());
        cfg_edge();
        s_axil_awvalid <= 1'b0;
      end
      begin
        repeat (data_delay) cfg_edge();
        s_axil_wdata <= data;
        s_axil_wstrb <= strobe;
        s_axil_wvalid <= 1'b1;
        do @(negedge clk_cfg); while (s_axil_wready !== 1'b1 || cfg_held());
        cfg_edge();
        s_axil_wvalid <= 1'b0;
      end
    join
    repeat (response_delay) cfg_edge();
    s_axil_bready <= 1'b1;
    do @(negedge clk_cfg); while (s_axil_bvalid !== 1'b1);
    response = s_axil_bresp;
    cfg_edge();
    s_axil_bready <= 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           input int response_delay = 0);
    cfg_edge();
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do @(negedge clk_cfg); while (s_axil_arready !== 1'b1 || cfg_held());
    cfg_edge();
    s_axil_arvalid <= 1'b0;
    repeat (response_delay) cfg_edge();
    s_axil_rready <= 1'b1;
    do @(negedge clk_cfg); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    response = s_axil_rresp;
    cfg_edge();
    s_axil_rready <= 1'b0;
  endtask

  // COL_ENABLE is taken as set from the start of a write that sets it, and
  // as cleared from the end of one that clears it.
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] ctrl;
    ctrl = ctrl_model;
    if (address[11:2] == REG_CTRL[11:2] && strobe[0]) ctrl = data[1:0];
    if (ctrl[1] && !col_enable_model) begin
      col_enable_model = 1'b1;
      col_enable_time = $realtime;
    end
    axil_write(address, data, strobe, response);
    if (response !== (reg_in_map(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("write to 0x%03h answered %b", address, response));
    if (!ctrl[1] && col_enable_model) begin
      col_enable_model = 1'b0;
      col_enable_time = $realtime;
    end
    ctrl_model = ctrl;
    if (address[11:2] == REG_IRQ_ENABLE[11:2] && strobe[0]) irq_enable_model = data[6:0];
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== (reg_in_map(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("read of 0x%03h answered %b", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  always @(negedge clk_cfg) begin
    bit aw_handshake;
    bit w_handshake;
    aw_handshake = s_axil_awvalid && s_axil_awready === 1'b1;
    w_handshake = s_axil_wvalid && s_axil_wready === 1'b1;
    if (checks_on) begin
      if (cfg_held()) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
            s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
          fail("AXI4-Lite handshake outputs are not 0 while the cfg domain is in reset");
        bvalid_prev = 1'b0;
        rvalid_prev = 1'b0;
      end else begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
          fail("an AXI4-Lite control output or irq is unknown");
        if (aw_handshake != w_handshake)
          fail("write address and write data were not accepted in the same cycle");
        if (aw_handshake) write_accept_cycle = cfg_cycle;
        if (s_axil_arvalid && s_axil_arready === 1'b1) read_accept_cycle = cfg_cycle;
        if (bvalid_prev && !bready_prev && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== bresp_prev))
          fail("bvalid or bresp changed before bready");
        if (rvalid_prev && !rready_prev && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== rdata_prev))
          fail("rvalid or rdata changed before rready");
        if (s_axil_bvalid === 1'b1 && s_axil_bready) write_response_cycle = cfg_cycle;
        if (s_axil_rvalid === 1'b1 && s_axil_rready) read_response_cycle = cfg_cycle;
        bvalid_prev = s_axil_bvalid === 1'b1;
        bready_prev = s_axil_bready;
        rvalid_prev = s_axil_rvalid === 1'b1;
        rready_prev = s_axil_rready;
        rdata_prev = s_axil_rdata;
        bresp_prev = s_axil_bresp;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic pulse_dsp_reset(int hold_cycles);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b0;
    dsp_pin_low = 1'b1;
    dsp_fall_edges = 0;
    dsp_abort = 1'b1;
    dsp_marking = 1'b1;
    foreach (expect_queue[i]) begin
      expect_queue[i].may_drop = 1'b1;
      expect_queue[i].may_zero = 1'b1;
    end
    if (col_frame != null) col_frame.may_zero = 1'b1;
    repeat (hold_cycles) @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    dsp_pin_low = 1'b0;
    dsp_rise_edges = 0;
    do @(posedge clk_dsp); while (dsp_rise_edges < 3);
    expected.reset_dsp();
    last_desc_known = 1'b0;
    dsp_marking = 1'b0;
    dsp_abort = 1'b0;
  endtask

  task automatic pulse_otn_reset(int hold_cycles, bit request_after = 1'b1);
    @(negedge clk_otn);
    rst_otn_n = 1'b0;
    otn_pin_low = 1'b1;
    otn_fall_edges = 0;
    repeat (hold_cycles) @(negedge clk_otn);
    rst_otn_n = 1'b1;
    otn_pin_low = 1'b0;
    otn_rise_edges = 0;
    request_after_otn_reset = request_after;
    do @(posedge clk_otn); while (otn_rise_edges < 3);
    foreach (expect_queue[i]) expect_queue[i].must_drop = 1'b1;
    otn_keep_after = $realtime + flush_bound_ns;
    expected.clear_otn();
    expected.irq_unknown |= IRQ_OTN_MASK;
  endtask

  task automatic pulse_cfg_reset(int hold_cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_pin_low = 1'b1;
    cfg_fall_edges = 0;
    if (!col_enable_model) begin
      col_enable_model = 1'b1;
      col_enable_time = $realtime;
    end
    repeat (hold_cycles) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_pin_low = 1'b0;
    cfg_rise_edges = 0;
    do @(posedge clk_cfg); while (cfg_rise_edges < 3);
    ctrl_model = 2'b11;
    irq_enable_model = '0;
    expected.irq_status &= ~IRQ_OTN_MASK;
    expected.irq_unknown |= IRQ_OTN_MASK;
  endtask

  task automatic initial_reset();
    rst_dsp_n = 1'b0;
    rst_otn_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (12) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_pin_low = 1'b0;
    cfg_rise_edges = 0;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    dsp_pin_low = 1'b0;
    dsp_rise_edges = 0;
    @(negedge clk_otn);
    rst_otn_n = 1'b1;
    otn_pin_low = 1'b0;
    otn_rise_edges = 0;
    repeat (6) @(negedge clk_cfg);
    checks_on = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Frame and register tasks
  // --------------------------------------------------------------------------
  function automatic rxdf_frame make_frame(int unsigned info_len, int unsigned short_len,
                                           int unsigned pad_len, int unsigned otucn);
    rxdf_frame f = new(ITEM_FRAME);
    f.setup(info_len, short_len, pad_len, otucn, rng.next() & 32'h7FFF_FFFF);
    return f;
  endfunction

  function automatic rxdf_frame queue_frame(int unsigned info_len, int unsigned short_len,
                                            int unsigned pad_len, int unsigned otucn);
    rxdf_frame f = make_frame(info_len, short_len, pad_len, otucn);
    item_queue.push_back(f);
    return f;
  endfunction

  function automatic rxdf_frame queue_bad_descriptor(int unsigned info_len, int unsigned otucn, int body_words);
    rxdf_frame f = new(ITEM_FRAME);
    f.junk_words = body_words;
    f.setup(info_len, 5, 7, otucn, rng.next());
    item_queue.push_back(f);
    return f;
  endfunction

  function automatic void queue_junk(int words);
    rxdf_frame f = new(ITEM_JUNK);
    f.seed = rng.next();
    f.junk_words = words;
    item_queue.push_back(f);
  endfunction

  task automatic slower_edge();
    if (dsp_period > otn_period) @(posedge clk_dsp);
    else @(posedge clk_otn);
  endtask

  task automatic wait_input_done(real timeout_ns = 100000.0);
    realtime limit = $realtime + timeout_ns * time_scale;
    while ((item_queue.size() > 0 || driver_busy) && $realtime < limit) @(posedge clk_dsp);
    if (item_queue.size() > 0 || driver_busy) fail("the decoder stream did not drain");
  endtask

  task automatic wait_delivered(real timeout_ns = 100000.0);
    realtime limit = $realtime + timeout_ns * time_scale;
    wait_input_done(timeout_ns);
    while ((next_certain_pending() || col_state != COL_IDLE) && $realtime < limit) @(posedge clk_otn);
    if (next_certain_pending() || col_state != COL_IDLE)
      fail($sformatf("%0d frames were not delivered", expect_queue.size()));
  endtask

  function automatic bit next_certain_pending();
    foreach (expect_queue[i]) if (!expect_queue[i].must_drop && !expect_queue[i].may_drop) return 1'b1;
    return 1'b0;
  endfunction

  // Frames that the model knows may vanish are retired once the stream is idle.
  function automatic void retire_dropped();
    while (expect_queue.size() > 0 && (expect_queue[0].must_drop || expect_queue[0].may_drop)) begin
      void'(expect_queue.pop_front());
      frames_dropped_seen++;
    end
  endfunction

  task automatic wait_column_frame_started(int min_words_left, real timeout_ns = 50000.0);
    realtime limit = $realtime + timeout_ns * time_scale;
    while (!(col_state == COL_FRAME && col_frame.column_words - col_index >= min_words_left && col_index > 20)
           && $realtime < limit) @(posedge clk_otn);
    if ($realtime >= limit) fail("no column frame in progress to reset");
  endtask

  task automatic settle_counters();
    repeat (120) @(posedge clk_cfg);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    logic [31:0] enable;
    settle_counters();
    expect_register(REG_FRAMES_IN, 32'(expected.frames_in), {where, " FRAMES_IN"});
    expect_register(REG_FRAMES_PADDED, 32'(expected.frames_padded), {where, " FRAMES_PADDED"});
    expect_register(REG_FRAMES_TRUNCATED, 32'(expected.frames_truncated), {where, " FRAMES_TRUNCATED"});
    expect_register(REG_DESC_ERRORS, 32'(expected.desc_errors), {where, " DESC_ERRORS"});
    if (!expected.words_discarded_unknown)
      expect_register(REG_WORDS_DISCARDED, 32'(expected.words_discarded), {where, " WORDS_DISCARDED"});
    read_register(REG_FRAMES_DROPPED, value);
    if (value < expected.frames_dropped_min || value > expected.frames_dropped_max)
      fail($sformatf("%s FRAMES_DROPPED reads %0d, expected %0d to %0d", where, value,
                     expected.frames_dropped_min, expected.frames_dropped_max));
    if (value > 0) expected.set_irq(IRQ_FRAME_DROPPED);
    if (last_desc_known) begin
      expect_register(REG_LAST_DESC0, expected.last_desc0, {where, " LAST_DESC0"});
      expect_register(REG_LAST_DESC1, expected.last_desc1, {where, " LAST_DESC1"});
    end
    expect_register(REG_FRAMES_OUT, 32'(expected.frames_out), {where, " FRAMES_OUT"});
    expect_register(REG_FRAMES_ZEROED, 32'(expected.frames_zeroed), {where, " FRAMES_ZEROED"});
    expect_register(REG_REQ_IGNORED, 32'(expected.req_ignored), {where, " REQ_IGNORED"});
    read_register(REG_IRQ_STATUS, value);
    if (((value[6:0] ^ expected.irq_status) & ~expected.irq_unknown) != 0 || value[31:7] != 0)
      fail($sformatf("%s IRQ_STATUS reads 0x%02h, expected 0x%02h (bits 0x%02h open)", where, value,
                     expected.irq_status, expected.irq_unknown));
    read_register(REG_IRQ_ENABLE, enable);
    if (enable !== {25'd0, irq_enable_model}) fail($sformatf("%s IRQ_ENABLE reads 0x%02h", where, enable));
    repeat (3) @(posedge clk_cfg);
    @(negedge clk_cfg);
    if (irq !== |(value[6:0] & enable[6:0]))
      fail($sformatf("%s irq is %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", where, irq, value, enable));
  endtask

  // W1C of every bit whose state is open, so later checks are exact
  task automatic settle_irq_bits();
    write_register(REG_IRQ_STATUS, {25'd0, expected.irq_unknown});
    expected.irq_status &= ~expected.irq_unknown;
    expected.irq_unknown = '0;
  endtask

  // --------------------------------------------------------------------------
  // Test: sustained workload
  // --------------------------------------------------------------------------
  // Frames of I = 240, S = P = 4 carry 0.968 information per word and put 3
  // runs in about one word of 15, about 523 Gb/s of information at full rate
  // (measured below). OTUC3 frames of I = 120, S = P = 2 between them also
  // carry 0.968 per word but need two passes for every word, so the buffer
  // drains and never nears its headroom.
  task automatic test_workload();
    rxdf_frame measured[$];
    framer_mode = FRAMER_EAGER;
    stall_check = 1'b1;
    for (int i = 0; i < 3; i++) begin
      rxdf_frame f = queue_frame(240, 4, 4, 4);
      f.seed[31] = 1'b1;
      measured.push_back(f);
      if (i < 2) void'(queue_frame(120, 2, 2, 3));
    end
    fork
      begin
        // Information rate of each measured frame, from its descriptor to its last word
        foreach (measured[i]) begin
          realtime start;
          realtime finish;
          while (measured[i].accept_time == 0) @(posedge clk_dsp);
          start = measured[i].accept_time - dsp_period;
          while (measured[i].word_ready_time[measured[i].column_words - 1] == 0) @(posedge clk_dsp);
          finish = measured[i].word_ready_time[measured[i].column_words - 1];
          $display("NOTE %s supplied %0.1f Gb/s of information", measured[i].describe(),
                   real'(measured[i].info_total) / (finish - start));
          if (real'(measured[i].info_total) / (finish - start) < 512.0)
            fail("a measured frame was supplied at less than 512 Gb/s");
        end
      end
    join_none
    wait_delivered();
    stall_check = 1'b0;
    $display("NOTE input stalls: %0d unexplained, %0d for passes, %0d at headroom; level estimate at most %0d",
             stall_cycles, stall_pass_cycles, stall_headroom_cycles, level_estimate_max);
    $display("FIGURE otuc4_frame_cycles %0d", measured_cycles_max);
    $display("FIGURE input_stall_cycles %0d", stall_cycles);
    if (measured_frames != 3) fail($sformatf("%0d of 3 measured frames were delivered", measured_frames));
    if (measured_cycles_max != 956)
      fail($sformatf("an OTUC4 frame took %0d cycles from its first to its last column word", measured_cycles_max));
    if (stall_cycles != 0) fail($sformatf("the input stalled for %0d cycles the pass rule does not allow", stall_cycles));
    check_counters("workload");
  endtask

  // --------------------------------------------------------------------------
  // Test: rate changes
  // --------------------------------------------------------------------------
  task automatic test_rates();
    int sizes[7] = '{2, 3, 4, 2, 4, 3, 2};
    framer_mode = FRAMER_EAGER;
    stall_check = 1'b1;
    foreach (sizes[i]) begin
      case (i % 3)
        0: void'(queue_frame(65535, 0, 0, sizes[i]));
        1: void'(queue_frame(2000 + rng.range(0, 3000), rng.range(0, 9), rng.range(0, 9), sizes[i]));
        default: void'(queue_frame(rng.range(600, 900), rng.range(0, 20), rng.range(0, 20), sizes[i]));
      endcase
    end
    wait_delivered();
    stall_check = 1'b0;
    $display("NOTE input stalls: %0d unexplained, %0d for passes, %0d at headroom",
             stall_cycles, stall_pass_cycles, stall_headroom_cycles);
    if (stall_cycles != 0) fail($sformatf("the input stalled for %0d cycles between or within frames", stall_cycles));
    check_counters("rates");
  endtask

  // --------------------------------------------------------------------------
  // Test: fill runs
  // --------------------------------------------------------------------------
  task automatic test_runs();
    framer_mode = FRAMER_EAGER;
    stall_check = 1'b1;
    void'(queue_frame(32, 1, 1, 2));
    void'(queue_frame(60, 2, 2, 2));
    void'(queue_frame(rng.range(32, 40), rng.range(0, 3), rng.range(1, 3), 2));
    void'(queue_frame(1000, 700, 600, 2));
    void'(queue_frame(65535, 65535, 65535, 2));
    void'(queue_frame(5000, 0, 0, 3));
    void'(queue_frame(33, 0, 1, 2));

    // Group ends on word boundaries, two blocks after the last run of a word
    void'(queue_frame(190, 0, 10, 2));
    void'(queue_frame(168, 8, 24, 2));

    // Short blocks, so the last word of each frame holds several runs
    for (int i = 0; i < 8; i++) void'(queue_frame(rng.range(32, 120), rng.range(0, 40), rng.range(0, 120), 2));
    wait_delivered();
    stall_check = 1'b0;
    $display("NOTE input stalls: %0d unexplained, %0d for passes, %0d at headroom",
             stall_cycles, stall_pass_cycles, stall_headroom_cycles);
    if (stall_cycles != 0) fail($sformatf("the input stalled for %0d cycles the pass rule does not allow", stall_cycles));
    check_counters("runs");
  endtask

  // --------------------------------------------------------------------------
  // Test: dsp reset alone
  // --------------------------------------------------------------------------
  task automatic test_reset_dsp();
    rxdf_frame cut;
    framer_mode = FRAMER_EAGER;
    for (int i = 0; i < 4; i++) void'(queue_frame(500, 20, 20, 4));

    // Mid-frame, with a column frame in progress
    wait_column_frame_started(400);
    cut = col_frame;
    for (int i = 0; i < 3; i++) void'(queue_frame(rng.range(400, 3000), rng.range(0, 30), rng.range(0, 30), rng.range(2, 4)));
    pulse_dsp_reset(rng.range(4, 9));
    while (last_completed != cut && $realtime < 90000.0 * time_scale) @(posedge clk_otn);
    if (!last_completed_zeroed) fail("the column frame in progress at the dsp reset was not completed with zeros");
    wait_delivered();
    retire_dropped();
    check_counters("reset_dsp mid-frame");

    // Near a frame boundary: the last body word of a frame
    for (int i = 0; i < 3; i++) void'(queue_frame(rng.range(2000, 6000), rng.range(0, 8), rng.range(0, 8), rng.range(2, 4)));
    while (!(driver_frame != null && driver_frame.kind == ITEM_FRAME && driver_word >= driver_frame.sent_words - 2
             && driver_frame.number >= 0 && item_queue.size() == 2)) @(posedge clk_dsp);
    pulse_dsp_reset(4);
    wait_delivered();
    retire_dropped();
    check_counters("reset_dsp frame boundary");
  endtask

  // --------------------------------------------------------------------------
  // Test: otn reset alone
  // --------------------------------------------------------------------------
  // Called as a reset ends. A flush that never ends would stall every later
  // step, so the run stops at the first one.
  task automatic expect_flush_done(string where);
    logic [31:0] status;
    realtime limit = $realtime + flush_bound_ns + ctrl_settle_ns;
    while ($realtime < limit) @(posedge clk_cfg);
    read_register(REG_STATUS, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("%s: STATUS reads 0x%08h after the flush bound", where, status));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  task automatic reset_otn_checked(int hold_cycles);
    int dropped_before = frames_dropped_seen;
    int pending = expect_queue.size() + (col_state != COL_IDLE ? 1 : 0);
    pulse_otn_reset(hold_cycles);
    framer_mode = FRAMER_EAGER;
    expect_flush_done("otn reset");
    while ($realtime < otn_keep_after) @(posedge clk_dsp);
    void'(queue_frame(rng.range(1000, 4000), rng.range(0, 4), rng.range(0, 4), rng.range(2, 4)));
    wait_delivered();
    retire_dropped();
    expected.frames_dropped_min += 1;
    expected.frames_dropped_max += frames_dropped_seen - dropped_before + 1;
    expected.words_discarded_unknown = 1'b1;
    expected.irq_unknown |= 7'(1 << IRQ_WORDS_DISCARDED) | 7'(1 << IRQ_FRAME_DROPPED);
    if (pending == 0) fail("the otn reset found no traffic");
    check_counters("reset_otn");
    settle_irq_bits();
  endtask

  task automatic test_reset_otn();
    framer_mode = FRAMER_EAGER;
    for (int i = 0; i < 3; i++) void'(queue_frame(700, 30, 30, 3));

    // Mid-frame
    wait_column_frame_started(200);
    for (int i = 0; i < 2; i++) void'(queue_frame(700, 30, 30, 3));
    reset_otn_checked(rng.range(4, 8));

    // Frame N's tail in the compactor and frame N+1's descriptor just accepted
    for (int i = 0; i < 3; i++) void'(queue_frame(rng.range(300, 900), rng.range(0, 40), rng.range(0, 40), rng.range(2, 4)));
    @descriptor_event;
    @descriptor_event;
    reset_otn_checked(4);

    // A request in the first cycle after the reset, with frames held
    framer_mode = FRAMER_OFF;
    for (int i = 0; i < 2; i++) void'(queue_frame(65535, 0, 0, 2));
    while (col_avail !== 1'b1) @(posedge clk_otn);
    repeat (20) @(posedge clk_otn);
    reset_otn_checked(5);
  endtask

  // --------------------------------------------------------------------------
  // Test: resets at an end of the clock ratio range
  // --------------------------------------------------------------------------
  task automatic test_reset_ratio();
    rxdf_frame cut;
    framer_mode = FRAMER_EAGER;

    // dsp reset with a column frame in progress
    for (int i = 0; i < 3; i++) void'(queue_frame(rng.range(600, 3000), rng.range(0, 20), rng.range(0, 20), 2));
    wait_column_frame_started(200);
    cut = col_frame;
    pulse_dsp_reset(rng.range(4, 9));
    while (last_completed != cut && $realtime < 90000.0 * time_scale) @(posedge clk_otn);
    if (!last_completed_zeroed) fail("the column frame in progress at the dsp reset was not completed with zeros");
    wait_delivered();
    retire_dropped();
    check_counters("reset_ratio dsp reset");

    // otn reset mid-frame
    for (int i = 0; i < 3; i++) void'(queue_frame(rng.range(600, 3000), rng.range(0, 20), rng.range(0, 20), 2));
    wait_column_frame_started(200);
    reset_otn_checked(rng.range(4, 8));

    // A second reset of one side during the flush of the first, at offsets
    // that put some of them in the other side's Seen phase, which restarts
    // the flush there
    for (int offset = 0; offset <= 40; offset += 4) begin
      pulse_dsp_reset(4);
      repeat (offset) slower_edge();
      pulse_dsp_reset(4);
      expect_flush_done("second dsp reset");
      pulse_otn_reset(4, 1'b0);
      repeat (offset) slower_edge();
      pulse_otn_reset(4, 1'b0);
      expect_flush_done("second otn reset");
    end
    for (int i = 0; i < 2; i++) void'(queue_frame(rng.range(600, 3000), rng.range(0, 20), rng.range(0, 20), 2));
    wait_delivered();
    retire_dropped();
    check_counters("reset_ratio resets during a flush");
    settle_irq_bits();

    // Shortest otn reset, begun just after a clk_dsp edge. With clk_dsp at
    // its slow end the otn side's reset and Stop dwell pass between two
    // clk_dsp edges, and the dsp side must still join the flush.
    for (int i = 0; i < 2; i++) void'(queue_frame(rng.range(600, 3000), 0, 0, 2));
    wait_column_frame_started(200);
    @(posedge clk_dsp);
    reset_otn_checked(4);
  endtask

  // --------------------------------------------------------------------------
  // Test: cfg reset alone and the otn copy of CTRL
  // --------------------------------------------------------------------------
  task automatic expect_no_avail(int otn_cycles, string where);
    logic [31:0] status;
    repeat (otn_cycles) begin
      @(negedge clk_otn);
      if (col_avail === 1'b1) begin
        fail($sformatf("%s: col_avail rose with CTRL.COL_ENABLE at 0", where));
        break;
      end
    end
    read_register(REG_STATUS, status);
    if (status[15:8] < 16) fail($sformatf("%s: the buffer holds %0d words, too few to show COL_ENABLE", where, status[15:8]));
  endtask

  // A frame held since before the write must be offered and requested
  task automatic expect_avail(string where, int requests_before);
    realtime limit = $realtime + ctrl_settle_ns + 200.0 * otn_period;
    while (requests_accepted == requests_before && $realtime < limit) @(negedge clk_otn);
    if (requests_accepted == requests_before)
      fail($sformatf("%s: no frame was offered with a frame held and COL_ENABLE at 1", where));
  endtask

  // Two CTRL writes, both accepted while rst_otn_n is held low
  task automatic write_ctrl_in_otn_reset(logic [31:0] first, logic [31:0] second);
    do @(posedge clk_cfg); while (!otn_pin_low);
    write_register(REG_CTRL, first);
    write_register(REG_CTRL, second);
    if (!otn_pin_low) fail("the CTRL writes did not end within the otn reset");
  endtask

  task automatic test_reset_cfg();
    int requests_before;
    framer_mode = FRAMER_EAGER;
    for (int i = 0; i < 8; i++) void'(queue_frame(900, 20, 20, 2));
    write_register(REG_IRQ_ENABLE, 32'h0000_007F);
    wait_column_frame_started(100);

    // otn reset after one CTRL write
    write_register(REG_CTRL, 32'h0000_0001);
    while (col_state != COL_IDLE) @(posedge clk_otn);
    pulse_otn_reset(5, 1'b0);
    expect_no_avail(1200, "otn reset after one CTRL write");
    requests_before = requests_accepted;
    write_register(REG_CTRL, 32'h0000_0003);
    expect_avail("CTRL written back to 3", requests_before);

    // otn reset after two CTRL writes
    wait_column_frame_started(100);
    write_register(REG_CTRL, 32'h0000_0001);
    write_register(REG_CTRL, 32'h0000_0001);
    while (col_state != COL_IDLE) @(posedge clk_otn);
    pulse_otn_reset(6, 1'b0);
    expect_no_avail(1200, "otn reset after two CTRL writes");
    requests_before = requests_accepted;
    write_register(REG_CTRL, 32'h0000_0003);
    expect_avail("CTRL written back to 3", requests_before);

    // Two writes of COL_ENABLE during an otn reset, with the toggle back
    // where it was before the reset: from 1 to 0
    wait_column_frame_started(100);
    fork
      pulse_otn_reset(80, 1'b0);
      write_ctrl_in_otn_reset(32'h0000_0001, 32'h0000_0001);
    join
    expect_no_avail(1200, "COL_ENABLE written 0 twice during an otn reset");
    requests_before = requests_accepted;
    write_register(REG_CTRL, 32'h0000_0003);
    expect_avail("CTRL written back to 3", requests_before);

    // The same from 0 to 1
    for (int i = 0; i < 3; i++) void'(queue_frame(900, 20, 20, 2));
    wait_column_frame_started(100);
    write_register(REG_CTRL, 32'h0000_0001);
    while (col_state != COL_IDLE) @(posedge clk_otn);
    requests_before = requests_accepted;
    fork
      pulse_otn_reset(80, 1'b0);
      write_ctrl_in_otn_reset(32'h0000_0003, 32'h0000_0003);
    join
    do @descriptor_event; while ($realtime < otn_keep_after);
    expect_avail("COL_ENABLE written 1 twice during an otn reset", requests_before);

    // cfg reset with COL_ENABLE at 0 and accesses waiting through it
    for (int i = 0; i < 3; i++) void'(queue_frame(900, 20, 20, 2));
    wait_column_frame_started(100);
    write_register(REG_CTRL, 32'h0000_0001);
    while (col_state != COL_IDLE) @(posedge clk_otn);
    repeat (100) @(posedge clk_otn);
    requests_before = requests_accepted;
    fork
      pulse_cfg_reset(rng.range(4, 8));
      begin
        // Offered once the handshake registers are held, and kept to the first cycle after
        do @(posedge clk_cfg); while (cfg_fall_edges != 3 || !cfg_pin_low);
        #(DRIVE_DELAY);
        s_axil_awaddr <= REG_IRQ_ENABLE;
        s_axil_wdata <= 32'h0000_0055;
        s_axil_wstrb <= 4'hF;
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid <= 1'b1;
        s_axil_araddr <= REG_CTRL;
        s_axil_arvalid <= 1'b1;
      end
    join
    fork
      begin
        do @(negedge clk_cfg); while (s_axil_awready !== 1'b1);
        cfg_edge();
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_bready <= 1'b1;
        do @(negedge clk_cfg); while (s_axil_bvalid !== 1'b1);
        if (s_axil_bresp !== RESP_OKAY) fail("the write after the cfg reset was refused");
        cfg_edge();
        s_axil_bready <= 1'b0;
      end
      begin
        do @(negedge clk_cfg); while (s_axil_arready !== 1'b1);
        cfg_edge();
        s_axil_arvalid <= 1'b0;
        s_axil_rready <= 1'b1;
        do @(negedge clk_cfg); while (s_axil_rvalid !== 1'b1);
        if (s_axil_rdata !== CTRL_RESET) fail($sformatf("CTRL reads 0x%08h after the cfg reset", s_axil_rdata));
        cfg_edge();
        s_axil_rready <= 1'b0;
      end
    join
    irq_enable_model = 7'h55;
    expect_avail("after the cfg reset", requests_before);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0055, "IRQ_ENABLE after the cfg reset");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after the cfg reset");
    wait_delivered();
    retire_dropped();
    expected.frames_dropped_min = 2;
    expected.frames_dropped_max = frames_dropped_seen + 4;
    expected.words_discarded_unknown = 1'b1;
    expected.irq_unknown |= 7'(1 << IRQ_WORDS_DISCARDED) | 7'(1 << IRQ_FRAME_DROPPED);
    check_counters("reset_cfg");
  endtask

  // --------------------------------------------------------------------------
  // Test: malformed input
  // --------------------------------------------------------------------------
  task automatic test_errors();
    rxdf_frame f;
    framer_mode = FRAMER_EAGER;
    void'(queue_frame(2000, 0, 0, 2));

    // Out-of-range descriptors, alone, with body words and back to back
    void'(queue_bad_descriptor(31, 4, 6));
    void'(queue_bad_descriptor(1000, 5, 3));
    void'(queue_bad_descriptor(1000, 1, 0));
    void'(queue_bad_descriptor(0, 0, 0));
    void'(queue_bad_descriptor(40000, 7, 2));
    void'(queue_frame(3000, 10, 10, 2));

    // Early tlast in the body and on the descriptor beat
    f = queue_frame(2000, 5, 5, 2);
    f.set_early_tlast(100);
    f = queue_frame(1500, 0, 0, 3);
    f.set_early_tlast(-1);
    void'(queue_frame(2000, 0, 0, 2));

    // Late tlast, and late with a descriptor among the extra words
    f = queue_frame(2500, 3, 4, 2);
    f.set_late_tlast(5, 1'b1);
    f = queue_frame(2500, 3, 4, 2);
    f.set_late_tlast(2, 1'b0);
    void'(queue_frame(900, 0, 0, 2));

    // Missing descriptor after a complete frame
    queue_junk(7);
    void'(queue_frame(2000, 0, 0, 2));

    // Repeated descriptor in the body and right after the first
    f = queue_frame(2000, 2, 2, 2);
    f.set_cut(50);
    f = queue_frame(2000, 2, 2, 3);
    f.set_cut(0);
    void'(queue_frame(2000, 1, 1, 2));
    wait_delivered();
    check_counters("errors");

    // Each interrupt bit clears with a write of 1
    write_register(REG_IRQ_ENABLE, 32'h0000_007F);
    write_register(REG_IRQ_STATUS, 32'h0000_0001);
    expected.irq_status[0] = 1'b0;
    check_counters("errors after W1C of bit 0");
    write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expected.irq_status = '0;
    check_counters("errors after W1C of every bit");
  endtask

  // --------------------------------------------------------------------------
  // Test: registers
  // --------------------------------------------------------------------------
  task automatic test_regs();
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] outside[6] = '{12'h018, 12'h01C, 12'h04C, 12'h050, 12'h100, 12'hFFC};
    int lost[$];
    int kept[$];
    int clear_boundary = -100;
    int set_boundary = 100;
    framer_mode = FRAMER_EAGER;

    // Reset values and read-only registers
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(12'h003, ID_VALUE, "ID at 0x003");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL at reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE at reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at reset");
    repeat (60) @(posedge clk_cfg);
    expect_register(REG_STATUS, 32'h0, "STATUS when idle");
    expect_register(REG_CLEAR, 32'h0, "CLEAR");
    write_register(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_FRAMES_IN, 32'h0000_0010);
    expect_register(REG_FRAMES_IN, 32'h0, "FRAMES_IN after a write");

    // Outside the map
    foreach (outside[i]) begin
      axil_read(outside[i], value, response);
      if (response !== RESP_SLVERR || value !== 0)
        fail($sformatf("read of 0x%03h gave %b and 0x%08h", outside[i], response, value));
      axil_write(outside[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== RESP_SLVERR) fail($sformatf("write to 0x%03h answered %b", outside[i], response));
    end

    // Byte strobes, reserved bits, address before and after data
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without byte 0");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001);
    expect_register(REG_IRQ_ENABLE, 32'h7F, "IRQ_ENABLE after a write of byte 0");
    axil_write(REG_IRQ_ENABLE, 32'h0000_0012, 4'hF, response, 0, 4, 0);
    irq_enable_model = 7'h12;
    expect_register(REG_IRQ_ENABLE, 32'h12, "IRQ_ENABLE written address first");
    axil_write(REG_IRQ_ENABLE, 32'h0000_0021, 4'hF, response, 5, 0, 3);
    irq_enable_model = 7'h21;
    expect_register(REG_IRQ_ENABLE, 32'h21, "IRQ_ENABLE written data first");
    write_register(REG_CTRL, 32'hFFFF_FFFF, 4'b0000);
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after a write without strobes");
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, CTRL_RESET, "CTRL with reserved bits written");

    // Read and write of one register offered in the same cycle
    fork
      begin
        axil_write(REG_IRQ_ENABLE, 32'h0000_0044, 4'hF, response);
      end
      begin
        axil_read(REG_IRQ_ENABLE, value, response);
      end
    join
    irq_enable_model = 7'h44;
    if (read_accept_cycle == write_accept_cycle && value !== 32'h21)
      fail($sformatf("a read accepted with a write returned 0x%08h, not the value before it", value));
    if (read_accept_cycle > write_accept_cycle && value !== 32'h44)
      fail($sformatf("a read accepted after a write returned 0x%08h", value));
    if (read_accept_cycle < write_accept_cycle && value !== 32'h21)
      fail($sformatf("a read accepted before a write returned 0x%08h", value));

    // A write and a read outstanding together
    fork
      axil_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'hF, response, 0, 0, 30);
      begin
        repeat (4) @(posedge clk_cfg);
        axil_read(REG_ID, value, response);
        if (write_response_cycle >= read_response_cycle || value !== ID_VALUE)
          fail("a read waited for a write response");
      end
    join
    irq_enable_model = '0;
    fork
      begin
        axil_read(REG_CTRL, value, response, 30);
      end
      begin
        repeat (4) @(posedge clk_cfg);
        axil_write(REG_IRQ_ENABLE, 32'h0000_0003, 4'hF, response);
        if (read_response_cycle >= write_response_cycle) fail("a write waited for a read response");
      end
    join
    irq_enable_model = 7'h03;

    // Events in consecutive clk_dsp cycles, so on both phases of clk_cfg
    for (int i = 0; i < 7; i++) void'(queue_bad_descriptor(10 + i, 4, 0));
    void'(queue_frame(4000, 0, 0, 2));
    queue_junk(9);
    void'(queue_frame(4000, 0, 0, 2));
    wait_delivered();
    check_counters("regs back-to-back events");

    // RX_ENABLE holds the descriptor beat
    write_register(REG_CTRL, 32'h0000_0002);
    void'(queue_frame(3000, 0, 0, 2));
    repeat (200) @(posedge clk_dsp);
    if (expect_queue.size() != 0 || col_state != COL_IDLE) fail("a descriptor was accepted with CTRL.RX_ENABLE at 0");
    write_register(REG_CTRL, 32'h0000_0003);
    wait_delivered();

    // Level and availability while the framer waits
    framer_mode = FRAMER_OFF;
    void'(queue_frame(65535, 0, 0, 4));
    repeat (600) @(posedge clk_otn);
    read_register(REG_STATUS, value);
    if (value[3:0] !== 4'b0100 || value[15:8] < BUFFER_WORDS - HEADROOM || value[15:8] > BUFFER_WORDS ||
        value[31:16] != 0 || value[7:4] != 0)
      fail($sformatf("STATUS reads 0x%08h with a full buffer and a frame offered", value));
    framer_mode = FRAMER_EAGER;
    begin
      bit active_seen = 1'b0;
      longint frames_before = expected.frames_out;
      while (expected.frames_out == frames_before) begin
        read_register(REG_STATUS, value);
        if (value[3]) active_seen = 1'b1;
      end
      if (!active_seen) fail("STATUS.COL_ACTIVE was never seen during a frame");
    end
    wait_delivered();
    check_counters("regs after the held frame");

    // A discarded word is swept across the cycle in which CLEAR acts. Words
    // up to that cycle are lost and later ones kept; the boundary must be
    // sharp and close to the write. Whether a strobe acted twice cannot be
    // told from the pins, because the latency is free.
    write_register(REG_IRQ_STATUS, 32'h7F);
    expected.irq_status = '0;
    write_register(REG_CLEAR, 32'h0000_0001);
    for (int offset = 0; offset < 24; offset++) begin
      longint word_cycle;
      longint write_cycle;
      fork
        write_register(REG_CLEAR, 32'h0000_0001);
        begin
          repeat (offset) @(posedge clk_dsp);
          queue_junk(1);
          while (!driver_busy) @(posedge clk_dsp);
          while (driver_busy) @(posedge clk_dsp);
          word_cycle = dsp_cycle;
        end
      join
      write_cycle = write_accept_cycle;
      repeat (10) @(posedge clk_dsp);
      read_register(REG_WORDS_DISCARDED, value);
      if (value == 0) lost.push_back(int'(word_cycle - 2 * write_cycle));
      else if (value == 1) kept.push_back(int'(word_cycle - 2 * write_cycle));
      else fail($sformatf("WORDS_DISCARDED reads %0d after one discarded word", value));
      write_register(REG_CLEAR, 32'h0000_0001);
    end
    $display("NOTE CLEAR sweep (clk_dsp cycles from the write): word lost at %p, kept at %p", lost, kept);
    foreach (lost[i]) if (lost[i] > clear_boundary) clear_boundary = lost[i];
    if (lost.size() == 0 || kept.size() == 0) fail("the CLEAR sweep did not span the cycle in which CLEAR acts");
    foreach (lost[i]) foreach (kept[j]) if (lost[i] >= kept[j]) fail("a word counted before CLEAR acted was kept");
    expected.clear_dsp();
    expected.set_irq(IRQ_WORDS_DISCARDED);
    check_counters("regs after the CLEAR sweep");

    // The same sweep against a W1C of bit 3: the bit ends set whenever its
    // event is not before the clear, so the boundary must be sharp too.
    begin
      int cleared[$];
      int set[$];
      for (int offset = 0; offset < 24; offset++) begin
        longint word_cycle;
        fork
          write_register(REG_IRQ_STATUS, 32'h0000_0008);
          begin
            repeat (offset) @(posedge clk_dsp);
            queue_junk(1);
            while (!driver_busy) @(posedge clk_dsp);
            while (driver_busy) @(posedge clk_dsp);
            word_cycle = dsp_cycle;
          end
        join
        repeat (10) @(posedge clk_dsp);
        read_register(REG_IRQ_STATUS, value);
        if (value[3]) set.push_back(int'(word_cycle - 2 * write_accept_cycle));
        else cleared.push_back(int'(word_cycle - 2 * write_accept_cycle));
      end
      $display("NOTE W1C sweep (clk_dsp cycles from the write): bit cleared at %p, set at %p", cleared, set);
      foreach (set[i]) if (set[i] < set_boundary) set_boundary = set[i];
      // With one latency for both strobes, an event in the cycle where they act is
      // lost by CLEAR and keeps its bit against W1C: both boundaries fall on it.
      $display("NOTE last word lost to CLEAR at %0d, first bit kept against W1C at %0d%s", clear_boundary, set_boundary,
               clear_boundary == set_boundary ? " (same cycle, as specified)" : "");
      if (cleared.size() == 0 || set.size() == 0) fail("the W1C sweep did not span the cycle in which the write acts");
      foreach (cleared[i]) foreach (set[j]) if (cleared[i] >= set[j]) fail("W1C cleared a bit set after an earlier set was kept");
      expected.set_irq(IRQ_WORDS_DISCARDED);
    end
    check_counters("regs after the W1C sweep");

    // CLEAR of the otn counters, once
    write_register(REG_CLEAR, 32'h0000_0002);
    expected.clear_otn();
    check_counters("regs after CLEAR of the otn counters");
    void'(queue_frame(3000, 0, 0, 2));
    wait_delivered();
    check_counters("regs after a frame");

    // Interrupt output
    write_register(REG_IRQ_ENABLE, 32'h0000_0000);
    check_counters("regs irq disabled");
    write_register(REG_IRQ_ENABLE, 32'h0000_0008);
    check_counters("regs irq on bit 3");
    write_register(REG_IRQ_STATUS, 32'h0000_0008);
    expected.irq_status[3] = 1'b0;
    check_counters("regs irq cleared");
  endtask

  // --------------------------------------------------------------------------
  // Test: line rate and a late framer
  // --------------------------------------------------------------------------
  // I = 731 in blocks of 1000 carries 0.731 information per word, about
  // 421 Gb/s at full rate.
  task automatic test_linerate();
    framer_mode = FRAMER_EAGER;
    stall_check = 1'b1;
    void'(queue_frame(731, 134, 135, 4));
    void'(queue_frame(731, 134, 135, 4));
    wait_delivered();
    if (stall_cycles != 0) fail($sformatf("the input stalled for %0d cycles at line rate", stall_cycles));

    // The buffer fills before the first read of each size
    framer_mode = FRAMER_LATE;
    framer_delay = 400;
    void'(queue_frame(731, 134, 135, 2));
    void'(queue_frame(800, 100, 50, 3));
    void'(queue_frame(731, 134, 135, 4));
    wait_delivered();
    stall_check = 1'b0;
    $display("NOTE input stalls: %0d unexplained, %0d for passes, %0d at headroom",
             stall_cycles, stall_pass_cycles, stall_headroom_cycles);
    if (stall_headroom_cycles == 0) fail("the late framer never let the buffer fill");
    if (stall_cycles != 0) fail($sformatf("the input stalled for %0d cycles with the buffer short of full", stall_cycles));
    check_counters("linerate");
  endtask

  // --------------------------------------------------------------------------
  // Test: requests
  // --------------------------------------------------------------------------
  task automatic manual_pulse(int cycles);
    @(posedge clk_otn);
    manual_request = 1'b1;
    repeat (cycles) @(posedge clk_otn);
    manual_request = 1'b0;
  endtask

  task automatic test_requests();
    framer_mode = FRAMER_MANUAL;

    // Early: nothing offered yet
    repeat (20) @(posedge clk_otn);
    manual_pulse(1);
    repeat (5) @(posedge clk_otn);
    manual_pulse(3);

    // Late: the frame waits with col_avail at 1
    void'(queue_frame(3000, 0, 0, 2));
    void'(queue_frame(1200, 10, 10, 3));
    while (col_avail !== 1'b1) @(posedge clk_otn);
    repeat (300) @(posedge clk_otn);
    if (col_avail !== 1'b1) fail("col_avail fell while its frame waited for a request");
    manual_pulse(1);

    // Repeated within the frame
    repeat (3) @(posedge clk_otn);
    manual_pulse(1);
    repeat (100) @(posedge clk_otn);
    manual_pulse(2);

    // Held through a whole frame: accepted once, ignored in every other cycle
    while (col_state != COL_IDLE) @(posedge clk_otn);
    while (col_avail !== 1'b1) @(posedge clk_otn);
    @(posedge clk_otn);
    manual_request = 1'b1;
    while (col_state != COL_FRAME) @(posedge clk_otn);
    while (col_state != COL_IDLE) @(posedge clk_otn);
    @(posedge clk_otn);
    manual_request = 1'b0;
    wait_delivered();
    check_counters("requests");

    // Request held high from before the frame is offered
    manual_request = 1'b1;
    void'(queue_frame(65535, 0, 0, 4));
    wait_delivered();
    manual_request = 1'b0;
    check_counters("requests held");

    // One ignored request at a time, at different points of the status
    // transfer, must still set its interrupt bit
    for (int i = 0; i < 4; i++) begin
      write_register(REG_IRQ_STATUS, 32'(1 << IRQ_REQ_IGNORED));
      expected.irq_status[IRQ_REQ_IGNORED] = 1'b0;
      repeat (rng.range(10, 40)) @(posedge clk_otn);
      manual_pulse(1);
      check_counters("requests single ignored request");
    end
    framer_mode = FRAMER_EAGER;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    real watchdog_ns = 150000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", dsp_period));
    void'($value$plusargs("dsp_ns=%f", dsp_period));
    void'($value$plusargs("otn_ns=%f", otn_period));
    set_bounds();
    watchdog_ns *= time_scale;
    trace = $test$plusargs("trace");
    rng = new(64'(seed) * 64'h1000_0001 + 64'd77);
    otn_phase = real'(rng.range(0, 999)) / 1000.0 * otn_period;
    $display("NOTE test %s seed %0d, clk_dsp %0.4f ns, clk_otn %0.4f ns from %0.3f ns", test_name, seed, dsp_period, otn_period, otn_phase);
    fork
      run_dsp_and_cfg_clocks();
      run_otn_clock();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s did not finish in %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    join_none
    initial_reset();
    fork
      run_driver();
    join_none
    // Let any flush that follows the first reset end before traffic starts
    repeat (150) slower_edge();
    case (test_name)
      "workload":    test_workload();
      "rates":       test_rates();
      "runs":        test_runs();
      "reset_dsp":   test_reset_dsp();
      "reset_otn":   test_reset_otn();
      "reset_ratio": test_reset_ratio();
      "reset_cfg":   test_reset_cfg();
      "errors":      test_errors();
      "regs":        test_regs();
      "linerate":    test_linerate();
      "requests":    test_requests();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk_otn);
    $display("NOTE %0d frames accepted, %0d delivered, %0d dropped", frame_number, frames_delivered, frames_dropped_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
