module pse_slice_decision #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decision_valid,
  input  logic [45:0] decision_word,
  input  logic        dec_credit,
  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic        sent
);

  logic        credit_in;
  logic [3:0]  credits;
  logic [2:0]  count;
  logic [45:0] entry [DEPTH];
  logic        send;
  logic        push;
  logic        shift;
  logic [45:0] send_word;

  // merge credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= dec_credit;
      credits <= credits + 4'(credit_in) - 4'(send);
    end
  end

  // the queue head goes first; an empty queue passes the new decision through
  assign send = (count != 3'd0 || decision_valid) && credits != 4'd0;
  assign shift = send && count != 3'd0;
  assign push = decision_valid && !(send && count == 3'd0);
  assign send_word = (count != 3'd0) ? entry[0] : decision_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(shift);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && 3'(i) == count - 3'(shift)) begin
        entry[i] <= decision_word;
      end else if (shift && i + 1 < DEPTH) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= send;
    end
  end

  assign sent = dec_valid;

  always_ff @(posedge clk) begin
    dec_data <= {18'd0, send_word};
  end

endmodule
