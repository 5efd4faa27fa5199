module pse_cost (
  input  logic        clk,
  input  logic [63:0] stored,
  input  logic        bypass_enable,
  input  logic [63:0] bypass_data,
  input  logic [63:0] bypass_mask,
  input  logic [4:0]  rate_exponent,
  input  logic [20:0] room,
  input  logic        room_negative,
  input  logic        empty_fit,
  input  logic        all_zero,
  input  logic [15:0] length,
  input  logic [7:0]  congestion,
  output logic [63:0] entry,
  output logic        bytes_zero,
  output logic [15:0] cost,
  output logic        eligible,
  output logic [19:0] sum,
  output logic [15:0] label
);

  logic [7:0]  congestion_local;
  logic [63:0] replace;
  logic        enable;
  logic [7:0]  marks;
  logic [15:0] rtt;
  logic [19:0] bytes;
  logic [19:0] shifted;
  logic [3:0]  mark_count;
  logic [10:0] penalty;
  logic [20:0] total;
  logic [20:0] bytes_sum;
  logic        fit;

  // the congestion level crosses the slice from its pins, so it is registered
  // again beside each cost unit
  always_ff @(posedge clk) begin
    congestion_local <= congestion;
  end

  // bypass of a write that has not reached the macro
  assign replace = bypass_mask & {64{bypass_enable}};
  assign entry = (bypass_data & replace) | (stored & ~replace);

  assign enable = entry[0];
  assign marks = entry[24:17];
  assign rtt = entry[40:25];
  assign bytes = entry[60:41];
  assign bytes_zero = bytes == 20'd0;

  // cost
  assign shifted = bytes >> rate_exponent;
  assign mark_count = 4'(marks[0]) + 4'(marks[1]) + 4'(marks[2]) + 4'(marks[3])
                    + 4'(marks[4]) + 4'(marks[5]) + 4'(marks[6]) + 4'(marks[7]);
  assign penalty = {1'b0, mark_count, 6'd0} + {1'b0, congestion_local, 2'd0};
  assign total = {5'd0, rtt} + {1'b0, shifted} + {10'd0, penalty};

  // byte sum and window share
  assign bytes_sum = {1'b0, bytes} + {5'd0, length};
  assign fit = !room_negative && {1'b0, bytes} <= room;

  always_ff @(posedge clk) begin
    cost <= (total[20:16] != 5'd0) ? 16'hffff : total[15:0];
    eligible <= enable && (all_zero ? empty_fit : fit);
    sum <= bytes_sum[20] ? 20'hfffff : bytes_sum[19:0];
    label <= entry[16:1];
  end

endmodule
