module pse_queue #(
  parameter int WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            push_valid,
  input  logic [1:0][WIDTH-1:0] push_word,
  input  logic                  credit,
  output logic                  space_ok,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_word
);

  logic [3:0][WIDTH-1:0] staging_word;
  logic [1:0]            staging_head;
  logic [2:0]            staging_count;
  logic [6:0]            unread_count;
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic                  read_enable;
  logic                  read_valid;
  logic                  credit_q;
  logic [3:0]            credit_count;

  logic [WIDTH-1:0]      head_word;
  logic                  staging_valid;
  logic                  credit_ready;
  logic                  macro_idle;
  logic                  macro_room;
  logic                  bypass;
  logic                  macro_write;
  logic                  macro_read;
  logic                  pop;
  logic [2:0]            push_count;
  logic [7:0]            occupancy;
  logic [1:0]            tail0;
  logic [1:0]            tail1;
  // the columns above WIDTH are written with zeros and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // drain decision
  assign head_word     = staging_word[staging_head];
  assign staging_valid = staging_count != 3'd0;
  assign credit_ready  = credit_count != 4'd0 || credit_q;
  assign macro_idle    = unread_count == 7'd0 && !read_enable && !read_valid;
  assign macro_room    = unread_count + {6'd0, read_enable} < 7'd64;
  assign bypass        = staging_valid && macro_idle && credit_ready;
  assign macro_write   = staging_valid && !bypass && macro_room;
  assign macro_read    = (unread_count != 7'd0 || macro_write) && credit_ready;
  assign pop           = bypass || macro_write;

  // room for the words that can still arrive before ready falls
  assign push_count = {2'd0, push_valid[0]} + {2'd0, push_valid[1]};
  assign occupancy  = {5'd0, staging_count} + {1'b0, unread_count} + {7'd0, read_enable} + {5'd0, push_count};
  assign space_ok   = staging_count + push_count - {2'd0, staging_valid && macro_room} <= 3'd2 && occupancy <= 8'd64;

  // staging buffer
  assign tail0 = staging_head + staging_count[1:0];
  assign tail1 = tail0 + {1'b0, push_valid[0]};

  always_ff @(posedge clk) begin
    if (push_valid[0]) begin
      staging_word[tail0] <= push_word[0];
    end
    if (push_valid[1]) begin
      staging_word[tail1] <= push_word[1];
    end
  end

  pse_regfile_64x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (macro_write),
    .write_address (write_pointer),
    .write_data    (64'(head_word)),
    .write_mask    ({64{1'b1}})
  );

  // pointers, counts and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_head  <= '0;
      staging_count <= '0;
      unread_count  <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_enable   <= 1'b0;
      read_valid    <= 1'b0;
      credit_q      <= 1'b0;
      credit_count  <= '0;
      out_valid     <= 1'b0;
    end else begin
      staging_head  <= staging_head + {1'b0, pop};
      staging_count <= staging_count + push_count - {2'd0, pop};
      unread_count  <= unread_count + {6'd0, macro_write} - {6'd0, macro_read};
      write_pointer <= write_pointer + {5'd0, macro_write};
      read_pointer  <= read_pointer + {5'd0, read_enable};
      read_enable   <= macro_read;
      read_valid    <= read_enable;
      credit_q      <= credit;
      credit_count  <= credit_count + {3'd0, credit_q} - {3'd0, bypass || macro_read};
      out_valid     <= read_valid || bypass;
    end
  end

  // the checks start once a reset has reached this unit, since a random
  // power-up state breaks them before it has
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the ready rule leaves room for every word in flight
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (staging_count + push_count - {2'd0, pop} <= 3'd4);
      assert (credit_count <= 4'd8);
    end
  end

  // word toward the slice
  always_ff @(posedge clk) begin
    if (read_valid) begin
      out_word <= read_data[WIDTH-1:0];
    end else if (bypass) begin
      out_word <= head_word;
    end
  end

endmodule
