module pse_issue #(
  parameter int DECISION_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_ready,
  input  logic        req_valid,
  input  logic [46:0] req_word,
  output logic        req_credit,
  input  logic        ack_valid,
  input  logic [57:0] ack_word,
  output logic        ack_credit,
  input  logic        decision_sent,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [63:0] cfg_mask,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [63:0] config_data,
  output logic [63:0] config_mask,
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic        r_valid,
  output logic [6:0]  r_index,
  output logic        c_request,
  output logic        c_ack,
  output logic        c_read,
  output logic        c_write,
  output logic [6:0]  c_index,
  output logic [4:0]  c_column,
  output logic [15:0] c_amount,
  output logic [12:0] c_sample_eighth,
  output logic        c_mark,
  output logic [15:0] c_window,
  output logic [23:0] c_tag
);

  logic        reset_n;

  logic        request_valid_head;
  logic [46:0] request_head;
  logic        ack_valid_head;
  logic [57:0] ack_head;
  logic [6:0]  request_index;
  logic [6:0]  ack_index;

  logic        config_pending;
  logic        config_write;
  logic [11:0] config_address;
  logic [6:0]  config_index;

  logic [2:0]  decision_room;

  logic        request_hit;
  logic        ack_hit;
  logic        config_hit;
  logic        request_allowed;
  logic        ack_allowed;
  logic        config_allowed;
  logic        issue_request;
  logic        issue_ack;
  logic        issue_config;
  logic        last_request;

  logic        r_request;
  logic        r_ack;
  logic        r_read;
  logic        r_write;
  logic [4:0]  r_column;
  logic [15:0] r_amount;
  logic [12:0] r_sample_eighth;
  logic        r_mark;
  logic [15:0] r_window;
  logic [23:0] r_tag;
  logic        c_valid;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input buffers
  pse_slice_buffer #(.WIDTH(47)) u_request (
    .clk        (clk),
    .rst_n      (reset_n),
    .ready      (table_ready),
    .in_valid   (req_valid),
    .in_data    (req_word),
    .pop        (issue_request),
    .head_valid (request_valid_head),
    .head_data  (request_head),
    .credit     (req_credit)
  );

  pse_slice_buffer #(.WIDTH(58)) u_ack (
    .clk        (clk),
    .rst_n      (reset_n),
    .ready      (table_ready),
    .in_valid   (ack_valid),
    .in_data    (ack_word),
    .pop        (issue_ack),
    .head_valid (ack_valid_head),
    .head_data  (ack_head),
    .credit     (ack_credit)
  );

  assign request_index = request_head[6:0];
  assign ack_index = ack_head[6:0];

  // configuration input register, held until the response because the
  // bridge keeps one access outstanding
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_pending <= 1'b0;
    end else if (cfg_valid) begin
      config_pending <= 1'b1;
    end else if (issue_config) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      config_write <= cfg_write;
      config_address <= cfg_addr;
      config_mask <= cfg_mask;
      config_data <= cfg_wdata;
    end
  end

  assign config_index = config_address[6:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= table_ready;
    end
  end

  // room in the decision queue for every request between issue and its
  // departure, so that the pipeline never stalls after this stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_room <= 3'(DECISION_DEPTH);
    end else begin
      decision_room <= decision_room + 3'(decision_sent) - 3'(issue_request);
    end
  end

  // scoreboard: one connection's operations issue at least three cycles apart
  assign request_hit = (r_valid && r_index == request_index) || (c_valid && c_index == request_index);
  assign ack_hit = (r_valid && r_index == ack_index) || (c_valid && c_index == ack_index);
  assign config_hit = (r_valid && r_index == config_index) || (c_valid && c_index == config_index);

  assign request_allowed = table_ready && request_valid_head && decision_room != 3'd0 && !request_hit;
  assign ack_allowed = table_ready && ack_valid_head && !ack_hit;
  assign config_allowed = table_ready && config_pending && !config_hit;

  // arbitration: configuration first, then requests and acknowledgments in turn
  assign issue_config = config_allowed;
  assign issue_request = !config_allowed && request_allowed && (!ack_allowed || !last_request);
  assign issue_ack = !config_allowed && ack_allowed && (!request_allowed || last_request);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_request <= 1'b0;
    end else if (issue_request || issue_ack) begin
      last_request <= issue_request;
    end
  end

  // read address to every macro
  assign read_enable = issue_config || issue_request || issue_ack;
  assign read_address = (config_index & {7{issue_config}})
                      | (request_index & {7{issue_request}})
                      | (ack_index & {7{issue_ack}});

  // stage r
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_request <= 1'b0;
      r_ack <= 1'b0;
      r_read <= 1'b0;
      r_write <= 1'b0;
    end else begin
      r_request <= issue_request;
      r_ack <= issue_ack;
      r_read <= issue_config && !config_write;
      r_write <= issue_config && config_write;
    end
  end

  always_ff @(posedge clk) begin
    r_index <= read_address;
    r_column <= issue_config ? config_address[11:7] : {1'b0, ack_head[10:7]};
    r_amount <= issue_request ? request_head[22:7] : ack_head[26:11];
    r_sample_eighth <= ack_head[39:27];
    r_mark <= ack_head[40] | ack_head[41];
    r_window <= ack_head[57:42];
    r_tag <= request_head[46:23];
  end

  assign r_valid = r_request | r_ack | r_read | r_write;

  // stage c
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_request <= 1'b0;
      c_ack <= 1'b0;
      c_read <= 1'b0;
      c_write <= 1'b0;
    end else begin
      c_request <= r_request;
      c_ack <= r_ack;
      c_read <= r_read;
      c_write <= r_write;
    end
  end

  always_ff @(posedge clk) begin
    c_index <= r_index;
    c_column <= r_column;
    c_amount <= r_amount;
    c_sample_eighth <= r_sample_eighth;
    c_mark <= r_mark;
    c_window <= r_window;
    c_tag <= r_tag;
  end

  assign c_valid = c_request | c_ack | c_read | c_write;

endmodule
