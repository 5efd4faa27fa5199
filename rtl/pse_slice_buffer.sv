module pse_slice_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int DEPTH = 8;

  logic             word_valid;
  logic [WIDTH-1:0] word;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       owed;
  logic [3:0]       owed_total;
  logic             credit_due;

  // boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= in_data;
  end

  // entries
  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry[write_pointer[2:0]] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(word_valid);
      read_pointer <= read_pointer + 4'(pop);
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_data = entry[read_pointer[2:0]];

  // credit return: the whole depth once ready, then one for each entry freed
  assign owed_total = owed + 4'(pop);
  assign credit_due = ready && owed_total != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed_total - 4'(credit_due);
      credit <= credit_due;
    end
  end

endmodule
