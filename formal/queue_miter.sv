module formal_queue_miter #(
  parameter int WIDTH = 64
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [1:0]            push_valid,
  input logic [1:0][WIDTH-1:0] push_word,
  input logic                  credit
);

  logic             gold_space_ok;
  logic             gold_out_valid;
  logic [WIDTH-1:0] gold_out_word;
  logic             gate_space_ok;
  logic             gate_out_valid;
  logic [WIDTH-1:0] gate_out_word;

  pse_queue #(.WIDTH(WIDTH)) gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_word  (push_word),
    .credit     (credit),
    .space_ok   (gold_space_ok),
    .out_valid  (gold_out_valid),
    .out_word   (gold_out_word)
  );

  pse_queue_mutant #(.WIDTH(WIDTH)) gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_word  (push_word),
    .credit     (credit),
    .space_ok   (gate_space_ok),
    .out_valid  (gate_out_valid),
    .out_word   (gate_out_word)
  );

  // queue outputs
  always_comb begin
    assert (gold_space_ok == gate_space_ok);
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_word == gate_out_word);
  end

  // macro pins, for the shared read word; the write word is driven from the
  // staging head in every cycle and taken only with the write enable
  always_comb begin
    assert (gold.u_regfile.read_enable == gate.u_regfile.read_enable);
    assert (gold.u_regfile.read_address == gate.u_regfile.read_address);
    assert (gold.u_regfile.write_enable == gate.u_regfile.write_enable);
    if (gold.u_regfile.write_enable) begin
      assert (gold.u_regfile.write_address == gate.u_regfile.write_address);
      assert (gold.u_regfile.write_data == gate.u_regfile.write_data);
      assert (gold.u_regfile.write_mask == gate.u_regfile.write_mask);
    end
  end

  // registers
  always_comb begin
    `include "equal_registers.svh"
  end

endmodule
