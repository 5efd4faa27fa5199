module pse_update #(
  parameter int PATHS = 16,
  parameter int DECISION_DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   r_valid,
  input  logic [6:0]             r_index,
  input  logic                   c_request,
  input  logic                   c_ack,
  input  logic                   c_read,
  input  logic                   c_write,
  input  logic [6:0]             c_index,
  input  logic [4:0]             c_column,
  input  logic [15:0]            c_amount,
  input  logic [12:0]            c_sample_eighth,
  input  logic                   c_mark,
  input  logic [15:0]            c_window,
  input  logic [23:0]            c_tag,
  input  logic [PATHS-1:0][63:0] column_entry,
  input  logic [63:0]            rate_entry,
  input  logic [3:0]             root_select,
  input  logic [3:0]             leaf_eligible,
  input  logic [3:0][3:0]        leaf_select,
  input  logic [3:0][19:0]       leaf_sum,
  input  logic [3:0][15:0]       leaf_label,
  input  logic [63:0]            config_data,
  input  logic [63:0]            config_mask,
  input  logic [63:0]            status,
  output logic [PATHS-1:0]       column_write_enable,
  output logic [6:0]             write_address,
  output logic [63:0]            column_write_data,
  output logic [63:0]            column_write_mask,
  output logic                   rate_write_enable,
  output logic [63:0]            rate_write_data,
  output logic [63:0]            rate_write_mask,
  output logic [PATHS-1:0]       bypass_column,
  output logic [63:0]            bypass_data,
  output logic [63:0]            bypass_mask,
  output logic                   rate_bypass_enable,
  output logic [63:0]            rate_bypass_data,
  output logic [63:0]            rate_bypass_mask,
  output logic                   table_ready,
  output logic                   decided,
  output logic                   blocked,
  input  logic                   dec_credit,
  output logic                   dec_valid,
  output logic [63:0]            dec_data,
  output logic                   decision_sent,
  output logic                   cfg_rvalid,
  output logic [63:0]            cfg_rdata
);

  localparam logic [63:0] BYTES_MASK = {3'd0, {20{1'b1}}, 41'd0};
  localparam logic [63:0] ACK_MASK = {3'd0, {44{1'b1}}, 17'd0};
  localparam logic [63:0] RATE_MASK = {39'd0, {25{1'b1}}};
  localparam logic [4:0]  RATE_COLUMN = 5'd16;
  localparam logic [4:0]  STATUS_COLUMN = 5'd31;

  logic                   reset_n;
  logic [63:0]            selected;

  logic                   t_request;
  logic                   t_ack;
  logic                   t_read;
  logic                   t_write;
  logic [6:0]             t_index;
  logic [4:0]             t_column;
  logic [15:0]            t_amount;
  logic [12:0]            t_sample_eighth;
  logic                   t_mark;
  logic [15:0]            t_window;
  logic [23:0]            t_tag;
  logic [63:0]            t_entry;
  logic [4:0]             t_exponent;
  logic [3:0]             t_count;

  logic [19:0]            bytes_next;
  logic [15:0]            rtt_next;
  logic [7:0]             marks_next;
  logic [4:0]             exponent_next;
  logic [3:0]             count_next;

  logic                   w_request;
  logic                   w_ack;
  logic                   w_read;
  logic                   w_write;
  logic                   w_valid;
  logic [6:0]             w_index;
  logic [4:0]             w_column;
  logic [23:0]            w_tag;
  logic [63:0]            w_entry;
  logic [24:0]            w_rate;

  logic [15:0]            winner_hot;
  logic [19:0]            winner_sum;
  logic [15:0]            winner_label;
  logic [3:0]             winner_path;
  logic                   any_eligible;
  logic [PATHS-1:0]       column_hot;
  logic [PATHS-1:0]       write_hot;
  logic [63:0]            write_data;
  logic [63:0]            write_mask;
  logic                   rate_enable;
  logic [63:0]            rate_data;
  logic [63:0]            rate_mask;
  logic [45:0]            decision;

  logic                   clearing;
  logic [6:0]             clear_index;

  logic                   p1_valid;
  logic [6:0]             p1_index;
  logic [PATHS-1:0]       p1_hot;
  logic [63:0]            p1_data;
  logic [63:0]            p1_mask;
  logic                   p1_rate_enable;
  logic [63:0]            p1_rate_data;
  logic [63:0]            p1_rate_mask;
  logic                   p2_valid;
  logic [6:0]             p2_index;
  logic [PATHS-1:0]       p2_hot;
  logic [63:0]            p2_data;
  logic [63:0]            p2_mask;
  logic                   p2_rate_enable;
  logic [63:0]            p2_rate_data;
  logic [63:0]            p2_rate_mask;
  logic                   match_w;
  logic                   match_1;
  logic                   match_2;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // entry of an acknowledgment or configuration access, stage c
  always_comb begin
    selected = '0;
    for (int p = 0; p < PATHS; p++) begin
      selected |= column_entry[p] & {64{c_column == 5'(p)}};
    end
    selected |= rate_entry & {64{c_column == RATE_COLUMN}};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t_request <= 1'b0;
      t_ack <= 1'b0;
      t_read <= 1'b0;
      t_write <= 1'b0;
    end else begin
      t_request <= c_request;
      t_ack <= c_ack;
      t_read <= c_read;
      t_write <= c_write;
    end
  end

  always_ff @(posedge clk) begin
    t_index <= c_index;
    t_column <= c_column;
    t_amount <= c_amount;
    t_sample_eighth <= c_sample_eighth;
    t_mark <= c_mark;
    t_window <= c_window;
    t_tag <= c_tag;
    t_entry <= selected;
    t_exponent <= rate_entry[4:0];
    t_count <= rate_entry[24:21];
  end

  // acknowledgment, stage t
  assign bytes_next = ({4'd0, t_amount} <= t_entry[60:41]) ? t_entry[60:41] - {4'd0, t_amount} : 20'd0;
  assign rtt_next = t_entry[40:25] - {3'd0, t_entry[40:28]} + {3'd0, t_sample_eighth};
  assign marks_next = {t_entry[23:17], t_mark};

  always_comb begin
    exponent_next = t_exponent;
    count_next = t_count + 4'd1;
    if (t_mark) begin
      count_next = 4'd0;
      if (t_exponent != 5'd0) begin
        exponent_next = t_exponent - 5'd1;
      end
    end else if (t_count == 4'd15) begin
      count_next = 4'd0;
      if (t_exponent != 5'd31) begin
        exponent_next = t_exponent + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_request <= 1'b0;
      w_ack <= 1'b0;
      w_read <= 1'b0;
      w_write <= 1'b0;
    end else begin
      w_request <= t_request;
      w_ack <= t_ack;
      w_read <= t_read;
      w_write <= t_write;
    end
  end

  always_ff @(posedge clk) begin
    w_index <= t_index;
    w_column <= t_column;
    w_tag <= t_tag;
    w_entry <= t_ack ? {t_entry[63:61], bytes_next, rtt_next, marks_next, t_entry[16:0]} : t_entry;
    w_rate <= {count_next, t_window, exponent_next};
  end

  assign w_valid = w_request | w_ack | w_read | w_write;

  // winner, stage w
  always_comb begin
    winner_sum = '0;
    winner_label = '0;
    for (int g = 0; g < 4; g++) begin
      winner_hot[4*g +: 4] = leaf_select[g] & {4{root_select[g]}};
      winner_sum |= leaf_sum[g] & {20{root_select[g]}};
      winner_label |= leaf_label[g] & {16{root_select[g]}};
    end
  end

  always_comb begin
    winner_path = '0;
    for (int p = 0; p < 16; p++) begin
      winner_path |= 4'(p) & {4{winner_hot[p]}};
    end
  end

  assign any_eligible = |leaf_eligible;
  assign decided = w_request;
  assign blocked = w_request & !any_eligible;

  // decision word
  assign decision[45:44] = any_eligible ? 2'b01 : 2'b10;
  assign decision[43:28] = winner_label & {16{any_eligible}};
  assign decision[27:24] = winner_path & {4{any_eligible}};
  assign decision[23:0] = w_tag;

  // column and rate writes
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      column_hot[p] = w_column == 5'(p);
    end
  end

  assign write_hot = (winner_hot[PATHS-1:0] & {PATHS{w_request & any_eligible}})
                   | (column_hot & {PATHS{w_ack | w_write}});
  assign write_data = ({3'd0, winner_sum, 41'd0} & {64{w_request}})
                    | (w_entry & {64{w_ack}})
                    | (config_data & {64{w_write}});
  assign write_mask = (BYTES_MASK & {64{w_request}})
                    | (ACK_MASK & {64{w_ack}})
                    | (config_mask & {64{w_write}});
  assign rate_enable = w_ack | (w_write & w_column == RATE_COLUMN);
  assign rate_data = ({39'd0, w_rate} & {64{w_ack}})
                   | (config_data & {64{w_write}});
  assign rate_mask = (RATE_MASK & {64{w_ack}})
                   | (config_mask & {64{w_write}});

  // table clear after reset, one index per cycle into the write register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      table_ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 7'd1;
      end
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
      end
      table_ready <= !clearing;
    end
  end

  // write register, which drives the macros in the next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= w_valid;
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_index <= clearing ? clear_index : w_index;
    p1_hot <= write_hot | {PATHS{clearing}};
    p1_data <= write_data;
    p1_mask <= write_mask | {64{clearing}};
    p1_rate_enable <= rate_enable | clearing;
    p1_rate_data <= rate_data;
    p1_rate_mask <= rate_mask | {64{clearing}};
    p2_index <= p1_index;
    p2_hot <= p1_hot;
    p2_data <= p1_data;
    p2_mask <= p1_mask;
    p2_rate_enable <= p1_rate_enable;
    p2_rate_data <= p1_rate_data;
    p2_rate_mask <= p1_rate_mask;
  end

  assign column_write_enable = p1_hot;
  assign write_address = p1_index;
  assign column_write_data = p1_data;
  assign column_write_mask = p1_mask;
  assign rate_write_enable = p1_rate_enable;
  assign rate_write_data = p1_rate_data;
  assign rate_write_mask = p1_rate_mask;

  // bypass for the operation entering stage c. A write that issued three,
  // four or five cycles earlier has not reached its macro by the read, and
  // the spacing of one connection's operations lets at most one of them match.
  assign match_w = r_valid & w_valid & (w_index == r_index);
  assign match_1 = r_valid & p1_valid & (p1_index == r_index);
  assign match_2 = r_valid & p2_valid & (p2_index == r_index);

  always_ff @(posedge clk) begin
    bypass_column <= (write_hot & {PATHS{match_w}})
                   | (p1_hot & {PATHS{match_1}})
                   | (p2_hot & {PATHS{match_2}});
    bypass_data <= (write_data & {64{match_w}})
                 | (p1_data & {64{match_1}})
                 | (p2_data & {64{match_2}});
    bypass_mask <= (write_mask & {64{match_w}})
                 | (p1_mask & {64{match_1}})
                 | (p2_mask & {64{match_2}});
    rate_bypass_enable <= (rate_enable & match_w)
                        | (p1_rate_enable & match_1)
                        | (p2_rate_enable & match_2);
    rate_bypass_data <= (rate_data & {64{match_w}})
                      | (p1_rate_data & {64{match_1}})
                      | (p2_rate_data & {64{match_2}});
    rate_bypass_mask <= (rate_mask & {64{match_w}})
                      | (p1_rate_mask & {64{match_1}})
                      | (p2_rate_mask & {64{match_2}});
  end

  // decision queue and merge credits
  pse_slice_decision #(.DEPTH(DECISION_DEPTH)) u_decision (
    .clk            (clk),
    .rst_n          (reset_n),
    .decision_valid (w_request),
    .decision_word  (decision),
    .dec_credit     (dec_credit),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .sent           (decision_sent)
  );

  // configuration response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= w_read | w_write;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= ((w_column == STATUS_COLUMN) ? status : w_entry) & {64{w_read}};
  end

endmodule
