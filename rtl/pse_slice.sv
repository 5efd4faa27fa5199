module pse_slice #(
  parameter int PATHS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  // scan chains are stitched in layout, so the scan inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         req_valid,
  // reserved bits of the words and the low bits of the rtt sample are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         req_credit,
  input  logic         ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ack_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ack_credit,
  output logic         dec_valid,
  output logic [63:0]  dec_data,
  input  logic         dec_credit,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [63:0]  cfg_mask,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [63:0]  cfg_rdata,
  // levels of the paths from PATHS up are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cong_level
  /* verilator lint_on UNUSEDSIGNAL */
);

  // requests between issue and departure, enough for one decision per cycle
  localparam int DECISION_DEPTH = 6;

  logic                   reset_n;
  logic [8*PATHS-1:0]     congestion;

  logic                   table_ready;
  logic [63:0]            config_data;
  logic [63:0]            config_mask;
  logic                   read_enable;
  logic [6:0]             read_address;
  logic                   r_valid;
  logic [6:0]             r_index;
  logic                   c_request;
  logic                   c_ack;
  logic                   c_read;
  logic                   c_write;
  logic [6:0]             c_index;
  logic [4:0]             c_column;
  logic [15:0]            c_amount;
  logic [12:0]            c_sample_eighth;
  logic                   c_mark;
  logic [15:0]            c_window;
  logic [23:0]            c_tag;

  logic [PATHS-1:0][63:0] column_data;
  logic [63:0]            rate_data;
  logic [PATHS-1:0]       column_write_enable;
  logic [6:0]             write_address;
  logic [63:0]            column_write_data;
  logic [63:0]            column_write_mask;
  logic                   rate_write_enable;
  logic [63:0]            rate_write_data;
  logic [63:0]            rate_write_mask;

  logic [PATHS-1:0]       bypass_column;
  logic [63:0]            bypass_data;
  logic [63:0]            bypass_mask;
  logic                   rate_bypass_enable;
  logic [63:0]            rate_bypass_data;
  logic [63:0]            rate_bypass_mask;

  logic [63:0]            rate_entry;
  logic [4:0]             rate_exponent;
  logic [20:0]            room;
  logic                   room_negative;
  logic                   empty_fit;
  logic                   all_zero;
  logic [PATHS-1:0][63:0] column_entry;
  logic [PATHS-1:0]       bytes_zero;

  logic [15:0]            eligible;
  logic [15:0][15:0]      cost;
  logic [15:0][19:0]      sum;
  logic [15:0][15:0]      label;

  logic [3:0]             root_select;
  logic [3:0]             leaf_eligible;
  logic [3:0][3:0]        leaf_select;
  logic [3:0][19:0]       leaf_sum;
  logic [3:0][15:0]       leaf_label;

  logic                   decision_sent;
  logic                   decided;
  logic                   blocked;
  logic [63:0]            status;

  assign scan_out = '0;

  // boundary registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    congestion <= cong_level[8*PATHS-1:0];
  end

  // stage i
  pse_issue #(.DECISION_DEPTH(DECISION_DEPTH)) u_issue (
    .clk             (clk),
    .rst_n           (reset_n),
    .table_ready     (table_ready),
    .req_valid       (req_valid),
    .req_word        ({req_data[48:9], req_data[6:0]}),
    .req_credit      (req_credit),
    .ack_valid       (ack_valid),
    .ack_word        ({ack_data[60:30], ack_data[26:0]}),
    .ack_credit      (ack_credit),
    .decision_sent   (decision_sent),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_mask        (cfg_mask),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .config_data     (config_data),
    .config_mask     (config_mask),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .r_valid         (r_valid),
    .r_index         (r_index),
    .c_request       (c_request),
    .c_ack           (c_ack),
    .c_read          (c_read),
    .c_write         (c_write),
    .c_index         (c_index),
    .c_column        (c_column),
    .c_amount        (c_amount),
    .c_sample_eighth (c_sample_eighth),
    .c_mark          (c_mark),
    .c_window        (c_window),
    .c_tag           (c_tag)
  );

  // stage r
  pse_table #(.PATHS(PATHS)) u_table (
    .clk                 (clk),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .column_data         (column_data),
    .rate_data           (rate_data),
    .column_write_enable (column_write_enable),
    .write_address       (write_address),
    .column_write_data   (column_write_data),
    .column_write_mask   (column_write_mask),
    .rate_write_enable   (rate_write_enable),
    .rate_write_data     (rate_write_data),
    .rate_write_mask     (rate_write_mask)
  );

  // stage c
  pse_slice_rate #(.PATHS(PATHS)) u_rate (
    .stored        (rate_data),
    .bypass_enable (rate_bypass_enable),
    .bypass_data   (rate_bypass_data),
    .bypass_mask   (rate_bypass_mask),
    .length        (c_amount),
    .bytes_zero    (bytes_zero),
    .entry         (rate_entry),
    .rate_exponent (rate_exponent),
    .room          (room),
    .room_negative (room_negative),
    .empty_fit     (empty_fit),
    .all_zero      (all_zero)
  );

  for (genvar p = 0; p < 16; p++) begin : g_cost
    if (p < PATHS) begin : g_column
      pse_cost u_cost (
        .clk           (clk),
        .stored        (column_data[p]),
        .bypass_enable (bypass_column[p]),
        .bypass_data   (bypass_data),
        .bypass_mask   (bypass_mask),
        .rate_exponent (rate_exponent),
        .room          (room),
        .room_negative (room_negative),
        .empty_fit     (empty_fit),
        .all_zero      (all_zero),
        .length        (c_amount),
        .congestion    (congestion[8*p +: 8]),
        .entry         (column_entry[p]),
        .bytes_zero    (bytes_zero[p]),
        .cost          (cost[p]),
        .eligible      (eligible[p]),
        .sum           (sum[p]),
        .label         (label[p])
      );
    end else begin : g_absent
      assign cost[p] = '0;
      assign eligible[p] = 1'b0;
      assign sum[p] = '0;
      assign label[p] = '0;
    end
  end

  // stages t and w
  pse_tree u_tree (
    .clk           (clk),
    .eligible      (eligible),
    .cost          (cost),
    .sum           (sum),
    .label         (label),
    .root_select   (root_select),
    .leaf_eligible (leaf_eligible),
    .leaf_select   (leaf_select),
    .leaf_sum      (leaf_sum),
    .leaf_label    (leaf_label)
  );

  pse_update #(.PATHS(PATHS), .DECISION_DEPTH(DECISION_DEPTH)) u_update (
    .clk                 (clk),
    .rst_n               (reset_n),
    .r_valid             (r_valid),
    .r_index             (r_index),
    .c_request           (c_request),
    .c_ack               (c_ack),
    .c_read              (c_read),
    .c_write             (c_write),
    .c_index             (c_index),
    .c_column            (c_column),
    .c_amount            (c_amount),
    .c_sample_eighth     (c_sample_eighth),
    .c_mark              (c_mark),
    .c_window            (c_window),
    .c_tag               (c_tag),
    .column_entry        (column_entry),
    .rate_entry          (rate_entry),
    .root_select         (root_select),
    .leaf_eligible       (leaf_eligible),
    .leaf_select         (leaf_select),
    .leaf_sum            (leaf_sum),
    .leaf_label          (leaf_label),
    .config_data         (config_data),
    .config_mask         (config_mask),
    .status              (status),
    .column_write_enable (column_write_enable),
    .write_address       (write_address),
    .column_write_data   (column_write_data),
    .column_write_mask   (column_write_mask),
    .rate_write_enable   (rate_write_enable),
    .rate_write_data     (rate_write_data),
    .rate_write_mask     (rate_write_mask),
    .bypass_column       (bypass_column),
    .bypass_data         (bypass_data),
    .bypass_mask         (bypass_mask),
    .rate_bypass_enable  (rate_bypass_enable),
    .rate_bypass_data    (rate_bypass_data),
    .rate_bypass_mask    (rate_bypass_mask),
    .table_ready         (table_ready),
    .decided             (decided),
    .blocked             (blocked),
    .dec_credit          (dec_credit),
    .dec_valid           (dec_valid),
    .dec_data            (dec_data),
    .decision_sent       (decision_sent),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata)
  );

  // slice status
  pse_slice_cfg #(.PATHS(PATHS)) u_status (
    .clk      (clk),
    .rst_n    (reset_n),
    .decision (decided),
    .blocked  (blocked),
    .status   (status)
  );

endmodule
