module pse_slice_cfg #(
  parameter int PATHS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decision,
  input  logic        blocked,
  output logic [63:0] status
);

  logic        reset_n;
  logic [31:0] decision_count;
  logic [15:0] blocked_count;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_count <= '0;
      blocked_count <= '0;
    end else begin
      if (decision) begin
        decision_count <= decision_count + 32'd1;
      end
      if (blocked && blocked_count != 16'hffff) begin
        blocked_count <= blocked_count + 16'd1;
      end
    end
  end

  // bit 48 is kept for the loss-saturation flag and reads 0
  assign status = {8'(PATHS), 7'd0, 1'b0, blocked_count, decision_count};

endmodule
