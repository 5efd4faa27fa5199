module pse_table #(
  parameter int PATHS = 16
) (
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [6:0]             read_address,
  output logic [PATHS-1:0][63:0] column_data,
  output logic [63:0]            rate_data,
  input  logic [PATHS-1:0]       column_write_enable,
  input  logic [6:0]             write_address,
  input  logic [63:0]            column_write_data,
  input  logic [63:0]            column_write_mask,
  input  logic                   rate_write_enable,
  input  logic [63:0]            rate_write_data,
  input  logic [63:0]            rate_write_mask
);

  logic [PATHS-1:0][63:0] column_read;
  logic [63:0]            rate_read;

  // path columns on the shared write bus
  for (genvar p = 0; p < PATHS; p++) begin : g_column
    pse_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (column_read[p]),
      .write_enable  (column_write_enable[p]),
      .write_address (write_address),
      .write_data    (column_write_data),
      .write_mask    (column_write_mask)
    );
  end

  // rate and window on their own write bus
  pse_regfile_128x64 u_rate (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (rate_read),
    .write_enable  (rate_write_enable),
    .write_address (write_address),
    .write_data    (rate_write_data),
    .write_mask    (rate_write_mask)
  );

  // read data registered beside each macro
  always_ff @(posedge clk) begin
    column_data <= column_read;
    rate_data <= rate_read;
  end

endmodule
