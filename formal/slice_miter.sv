module formal_slice_miter #(
  // compare the clear's write address
  parameter bit CLEAR_ADDRESS = 1'b1,
  // compare dec_data only while dec_valid is high
  parameter bit DATA_WHEN_VALID = 1'b0
) (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   scan_in,
  input logic         req_valid,
  input logic [63:0]  req_data,
  input logic         ack_valid,
  input logic [63:0]  ack_data,
  input logic         dec_credit,
  input logic         cfg_valid,
  input logic         cfg_write,
  input logic [11:0]  cfg_addr,
  input logic [63:0]  cfg_mask,
  input logic [63:0]  cfg_wdata,
  input logic [127:0] cong_level
);

  logic [3:0]  slice_rst_n;

  logic [7:0]  gold_scan_out;
  logic        gold_req_credit;
  logic        gold_ack_credit;
  logic        gold_dec_valid;
  logic [63:0] gold_dec_data;
  logic        gold_cfg_ready;
  logic        gold_cfg_rvalid;
  logic [63:0] gold_cfg_rdata;

  logic [7:0]  gate_scan_out;
  logic        gate_req_credit;
  logic        gate_ack_credit;
  logic        gate_dec_valid;
  logic [63:0] gate_dec_data;
  logic        gate_cfg_ready;
  logic        gate_cfg_rvalid;
  logic [63:0] gate_cfg_rdata;

  logic        clear_held;

  // the specification's minimum reset, through the top's reset pipeline
  formal_slice_reset u_slice_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n)
  );

  pse_slice gold (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (gold_scan_out),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (gold_req_credit),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_credit (gold_ack_credit),
    .dec_valid  (gold_dec_valid),
    .dec_data   (gold_dec_data),
    .dec_credit (dec_credit),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (gold_cfg_ready),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_mask   (cfg_mask),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (gold_cfg_rvalid),
    .cfg_rdata  (gold_cfg_rdata),
    .cong_level (cong_level)
  );

  pse_slice_mutant gate (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (gate_scan_out),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (gate_req_credit),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_credit (gate_ack_credit),
    .dec_valid  (gate_dec_valid),
    .dec_data   (gate_dec_data),
    .dec_credit (dec_credit),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (gate_cfg_ready),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_mask   (cfg_mask),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (gate_cfg_rvalid),
    .cfg_rdata  (gate_cfg_rdata),
    .cong_level (cong_level)
  );

  // slice pins
  always_comb begin
    assert (gold_scan_out == gate_scan_out);
    assert (gold_req_credit == gate_req_credit);
    assert (gold_ack_credit == gate_ack_credit);
    assert (gold_dec_valid == gate_dec_valid);
    if (!DATA_WHEN_VALID || gold_dec_valid) begin
      assert (gold_dec_data == gate_dec_data);
    end
    assert (gold_cfg_ready == gate_cfg_ready);
    assert (gold_cfg_rvalid == gate_cfg_rvalid);
    assert (gold_cfg_rdata == gate_cfg_rdata);
  end

  // macro pins, for the shared read word
  always_ff @(posedge clk) begin
    clear_held <= gold.u_update.clearing;
  end

  for (genvar p = 0; p < 16; p++) begin : g_column
    always_comb begin
      assert (gold.u_table.g_column[p].u_regfile.read_enable == gate.u_table.g_column[p].u_regfile.read_enable);
      assert (gold.u_table.g_column[p].u_regfile.read_address == gate.u_table.g_column[p].u_regfile.read_address);
      assert (gold.u_table.g_column[p].u_regfile.write_enable == gate.u_table.g_column[p].u_regfile.write_enable);
      assert (gold.u_table.g_column[p].u_regfile.write_data == gate.u_table.g_column[p].u_regfile.write_data);
      assert (gold.u_table.g_column[p].u_regfile.write_mask == gate.u_table.g_column[p].u_regfile.write_mask);
      if (CLEAR_ADDRESS || !clear_held) begin
        assert (gold.u_table.g_column[p].u_regfile.write_address == gate.u_table.g_column[p].u_regfile.write_address);
      end
    end
  end

  always_comb begin
    assert (gold.u_table.u_rate.read_enable == gate.u_table.u_rate.read_enable);
    assert (gold.u_table.u_rate.read_address == gate.u_table.u_rate.read_address);
    assert (gold.u_table.u_rate.write_enable == gate.u_table.u_rate.write_enable);
    assert (gold.u_table.u_rate.write_data == gate.u_table.u_rate.write_data);
    assert (gold.u_table.u_rate.write_mask == gate.u_table.u_rate.write_mask);
    if (CLEAR_ADDRESS || !clear_held) begin
      assert (gold.u_table.u_rate.write_address == gate.u_table.u_rate.write_address);
    end
  end

  // registers and memory words
  always_comb begin
    `include "equal_registers.svh"
  end

endmodule
