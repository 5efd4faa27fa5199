module pse_rtt #(
  parameter int PATHS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       lane_valid,
  input  logic [1:0][64:0] lane_word,
  output logic [17:0]      time_count,
  output logic [17:0]      time_next,
  output logic             refresh,
  output logic [1:0]       keep,
  output logic [1:0]       drop,
  output logic [1:0][1:0]  slice,
  output logic [1:0][60:0] entry
);

  logic [3:0]  fraction;
  logic [21:0] count_next;
  logic [17:0] accept_time;

  // this reset copy is two edges behind rst_n, so the count restarts at one
  // to read n after edge n, counted from the first edge with rst_n high
  assign count_next = rst_n ? {time_count, fraction} + 22'd1 : 22'd1;
  assign time_next  = count_next[21:4];

  always_ff @(posedge clk) begin
    {time_count, fraction} <= count_next;
  end

  // congestion copy at the edges n with n mod 64 = 63
  assign refresh = {time_count[1:0], fraction} == 6'd62;

  // a word in a lane register was accepted in the cycle before
  always_ff @(posedge clk) begin
    accept_time <= time_count;
  end

  // queue entry
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [6:0]  local_index;
    logic [3:0]  path;
    logic [15:0] bytes;
    logic [17:0] echo;
    logic        ecn;
    logic        loss;
    logic [15:0] window;
    logic [17:0] elapsed;
    logic [15:0] sample;

    pse_top_hash u_hash (
      .connection  (lane_word[lane][8:0]),
      .slice       (slice[lane]),
      .local_index (local_index)
    );

    assign path   = lane_word[lane][12:9];
    assign bytes  = lane_word[lane][28:13];
    assign echo   = lane_word[lane][46:29];
    assign ecn    = lane_word[lane][47];
    assign loss   = lane_word[lane][48];
    assign window = lane_word[lane][64:49];

    assign elapsed = accept_time - echo;
    assign sample  = elapsed[17:16] != 2'd0 ? 16'hffff : elapsed[15:0];

    assign keep[lane]  = lane_valid[lane] && 32'(path) < PATHS;
    assign drop[lane]  = lane_valid[lane] && 32'(path) >= PATHS;
    assign entry[lane] = {window, loss, ecn, sample, bytes, path, local_index};
  end

endmodule
