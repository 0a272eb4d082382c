// ----------------------------------------------------------------------------
// rxdf_sync.sv : synchronizer model with a random extra cycle per bit
// ----------------------------------------------------------------------------

module rxdf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bit that changed within this time before the sampling edge may settle
  // one cycle late; it is shorter than either clock period, so one edge at
  // most is uncertain for each change.
  localparam real WINDOW_NS = 0.8;

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] mid_q;
  logic [WIDTH-1:0] out_q;
  logic [WIDTH-1:0] d_seen;
  realtime          change_time [WIDTH];
  logic [31:0]      state;

  initial begin
    int    seed = 1;
    string path = $sformatf("%m");
    void'($value$plusargs("seed=%d", seed));
    state = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < path.len(); i++) state = (state ^ path[i]) * 32'h0100_0193;
    if (state == 0) state = 1;
    d_seen = d;
    for (int i = 0; i < WIDTH; i++) change_time[i] = -100.0;
  end

  function automatic bit coin();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_seen[i]) change_time[i] = $realtime;
    end
    d_seen = d;
  end

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== meta_q[i] && $realtime - change_time[i] < WINDOW_NS && coin()) meta_q[i] <= meta_q[i];
      else meta_q[i] <= d[i];
    end
    mid_q <= meta_q;
    out_q <= mid_q;
  end

  assign q = out_q;

endmodule
