module formal_clear_sweep_rule (
  input logic        clk,
  input logic        reset_n,
  input logic        read_enable,
  input logic [15:0] column_write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] column_write_data,
  input logic [63:0] column_write_mask,
  input logic        rate_write_enable,
  input logic [63:0] rate_write_data,
  input logic [63:0] rate_write_mask
);

  logic [6:0] index;
  logic       armed;
  logic       clear_write;
  logic       in_run = 1'b0;
  logic       cleared = 1'b0;
  logic       covered;

`ifdef FORMAL_ZERO_START
  assign armed = 1'b1;
`else
  logic       first = 1'b1;
  logic [1:0] reset_seen = '0;

  // units reset one cycle after the boundary register
  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_seen <= {reset_seen[0], reset_seen[0] || (!reset_n && !first)};
  end

  assign armed = reset_seen[1];
`endif

  formal_free_index u_index (
    .clk   (clk),
    .index (index)
  );

  assign clear_write = column_write_enable == '1 && rate_write_enable
                    && column_write_mask == '1 && rate_write_mask == '1
                    && column_write_data == '0 && rate_write_data == '0;

  // latest unbroken run of clear writes
  always_ff @(posedge clk) begin
    if (armed) begin
      in_run <= clear_write;
      if (clear_write) begin
        cleared <= 1'b1;
        covered <= (in_run && covered) || write_address == index;
      end
    end
  end

  // reads after a finished sweep
  always_comb begin
    if (armed && read_enable && cleared) begin
      assert (covered && !clear_write);
    end
  end

endmodule
