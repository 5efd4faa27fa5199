module pse_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_raw,
  input  logic             hold,
  input  logic             req0_valid,
  output logic             req0_ready,
  // reserved bits of the lane words are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      req0_data,
  input  logic             req1_valid,
  output logic             req1_ready,
  input  logic [63:0]      req1_data,
  input  logic             ack0_valid,
  output logic             ack0_ready,
  input  logic [95:0]      ack0_data,
  input  logic             ack1_valid,
  output logic             ack1_ready,
  input  logic [95:0]      ack1_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]       ack_lane_valid,
  output logic [1:0][64:0] ack_lane_word,
  input  logic [1:0]       ack_keep,
  input  logic [1:0][1:0]  ack_slice,
  input  logic [1:0][60:0] ack_entry,
  output logic [3:0]       slice_req_valid,
  output logic [3:0][63:0] slice_req_data,
  input  logic [3:0]       slice_req_credit,
  output logic [3:0]       slice_ack_valid,
  output logic [3:0][63:0] slice_ack_data,
  input  logic [3:0]       slice_ack_credit
);

  logic             request_ready;
  logic             ack_ready;
  logic [1:0]       request_valid;
  logic [1:0][48:0] request_word;
  logic [1:0][1:0]  request_slice;
  logic [1:0][46:0] request_entry;
  logic [3:0]       request_space;
  logic [3:0]       ack_space;

  assign req0_ready = request_ready;
  assign req1_ready = request_ready;
  assign ack0_ready = ack_ready;
  assign ack1_ready = ack_ready;

  // ready for three more cycles of both lanes
  always_ff @(posedge clk) begin
    request_ready <= rst_n_raw && !hold && &request_space;
    ack_ready     <= rst_n_raw && !hold && &ack_space;
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= '0;
      ack_lane_valid <= '0;
    end else begin
      request_valid  <= {req1_valid && request_ready, req0_valid && request_ready};
      ack_lane_valid <= {ack1_valid && ack_ready, ack0_valid && ack_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (req0_valid && request_ready) begin
      request_word[0] <= req0_data[48:0];
    end
    if (req1_valid && request_ready) begin
      request_word[1] <= req1_data[48:0];
    end
    if (ack0_valid && ack_ready) begin
      ack_lane_word[0] <= {ack0_data[78:61], ack0_data[46:0]};
    end
    if (ack1_valid && ack_ready) begin
      ack_lane_word[1] <= {ack1_data[78:61], ack1_data[46:0]};
    end
  end

  // request steering
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [6:0] local_index;

    pse_top_hash u_hash (
      .connection  (request_word[lane][8:0]),
      .slice       (request_slice[lane]),
      .local_index (local_index)
    );

    assign request_entry[lane] = {request_word[lane][48:9], local_index};
  end

  // queues of each slice
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic [1:0]  request_push;
    logic [1:0]  ack_push;
    logic [46:0] request_out;
    logic [60:0] ack_out;

    assign request_push[0] = request_valid[0] && request_slice[0] == 2'(s);
    assign request_push[1] = request_valid[1] && request_slice[1] == 2'(s);
    assign ack_push[0]     = ack_keep[0] && ack_slice[0] == 2'(s);
    assign ack_push[1]     = ack_keep[1] && ack_slice[1] == 2'(s);

    pse_queue #(
      .WIDTH (47)
    ) u_request_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_valid (request_push),
      .push_word  (request_entry),
      .credit     (slice_req_credit[s]),
      .space_ok   (request_space[s]),
      .out_valid  (slice_req_valid[s]),
      .out_word   (request_out)
    );

    pse_queue #(
      .WIDTH (61)
    ) u_ack_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_valid (ack_push),
      .push_word  (ack_entry),
      .credit     (slice_ack_credit[s]),
      .space_ok   (ack_space[s]),
      .out_valid  (slice_ack_valid[s]),
      .out_word   (ack_out)
    );

    assign slice_req_data[s] = {15'd0, request_out[46:7], 2'd0, request_out[6:0]};
    assign slice_ack_data[s] = {3'd0, ack_out};
  end

endmodule
