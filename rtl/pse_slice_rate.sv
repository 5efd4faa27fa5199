module pse_slice_rate #(
  parameter int PATHS = 16
) (
  input  logic [63:0]      stored,
  input  logic             bypass_enable,
  input  logic [63:0]      bypass_data,
  input  logic [63:0]      bypass_mask,
  input  logic [15:0]      length,
  input  logic [PATHS-1:0] bytes_zero,
  output logic [63:0]      entry,
  output logic [4:0]       rate_exponent,
  output logic [20:0]      room,
  output logic             room_negative,
  output logic             empty_fit,
  output logic             all_zero
);

  localparam int SHARE_SHIFT = (PATHS > 8) ? 4 : 5;

  logic [63:0] replace;
  logic [15:0] window;
  logic [20:0] share;
  logic [21:0] difference;

  // bypass of a rate write that has not reached the macro
  assign replace = bypass_mask & {64{bypass_enable}};
  assign entry = (bypass_data & replace) | (stored & ~replace);

  assign rate_exponent = entry[4:0];
  assign window = entry[20:5];

  // share of the window left for one path after the packet
  assign share = 21'(window) << SHARE_SHIFT;
  assign difference = {1'b0, share} - {6'd0, length};
  assign room = difference[20:0];
  assign room_negative = difference[21];

  // rule for a connection with no outstanding bytes
  assign empty_fit = {8'd0, length} <= {window, 8'd0};
  assign all_zero = &bytes_zero;

endmodule
