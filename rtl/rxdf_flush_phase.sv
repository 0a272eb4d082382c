// ----------------------------------------------------------------------------
// rxdf_flush_phase.sv : flush phase sequencer of one side
// ----------------------------------------------------------------------------

module rxdf_flush_phase (
  input  logic       clk,
  input  logic       rst,

  // Other side
  input  logic [1:0] far_phase,
  input  logic       far_pointers_zero,

  // This side
  output logic [1:0] phase,
  output logic       flushing,
  output logic       clearing
);

  // Phase codes, one bit apart around the cycle
  localparam logic [1:0] PHASE_RUN   = 2'b00;
  localparam logic [1:0] PHASE_STOP  = 2'b01;
  localparam logic [1:0] PHASE_CLEAR = 2'b11;
  localparam logic [1:0] PHASE_SEEN  = 2'b10;

  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic [1:0] dwell_q;
  logic       dwell_done;
  logic       flushing_q;
  logic       clearing_q;
  logic [1:0] far_phase_sync;

  rxdf_sync #(
    .WIDTH (2)
  ) u_phase_sync (
    .clk (clk),
    .d   (far_phase),
    .q   (far_phase_sync)
  );

  // Each forward step waits four cycles in the phase. A pointer change or a
  // code change then reaches the other side before the next code change,
  // even with one period of skew between the synchronized bits.
  assign dwell_done = dwell_q == 2'd3;

  // ==========================================================================
  // Next phase
  // ==========================================================================

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_RUN: begin
        if (far_phase_sync == PHASE_STOP) begin
          phase_next = PHASE_STOP;
        end
      end
      PHASE_STOP: begin
        if (dwell_done && (far_phase_sync == PHASE_STOP || far_phase_sync == PHASE_CLEAR)) begin
          phase_next = PHASE_CLEAR;
        end
      end
      PHASE_CLEAR: begin
        if (dwell_done && far_pointers_zero && (far_phase_sync == PHASE_CLEAR || far_phase_sync == PHASE_SEEN)) begin
          phase_next = PHASE_SEEN;
        end
      end
      default: begin
        // A reset of the other side restarts the flush: check its zeros again
        if (far_phase_sync == PHASE_STOP) begin
          phase_next = PHASE_CLEAR;
        end else if (dwell_done && (far_phase_sync == PHASE_SEEN || far_phase_sync == PHASE_RUN)) begin
          phase_next = PHASE_RUN;
        end
      end
    endcase
  end

  // ==========================================================================
  // Phase registers
  // ==========================================================================

  // Reset enters Stop from any phase. From Seen this moves two code bits, but
  // either intermediate code is one the other side could have seen anyway.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q    <= PHASE_STOP;
      flushing_q <= 1'b1;
      clearing_q <= 1'b0;
    end else begin
      phase_q    <= phase_next;
      flushing_q <= phase_next != PHASE_RUN;
      clearing_q <= phase_next == PHASE_CLEAR;
    end
  end

  // Dwell counter
  always_ff @(posedge clk) begin
    if (rst || phase_next != phase_q) begin
      dwell_q <= '0;
    end else if (!dwell_done) begin
      dwell_q <= dwell_q + 2'd1;
    end
  end

  assign phase    = phase_q;
  assign flushing = flushing_q;
  assign clearing = clearing_q;

endmodule
