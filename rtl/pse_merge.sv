module pse_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_raw,
  input  logic             hold,
  input  logic [17:0]      time_next,
  input  logic [3:0]       slice_dec_valid,
  input  logic [3:0][45:0] slice_dec_word,
  output logic [3:0]       slice_dec_credit,
  output logic             dec0_valid,
  input  logic             dec0_ready,
  output logic [63:0]      dec0_data,
  output logic             dec1_valid,
  input  logic             dec1_ready,
  output logic [63:0]      dec1_data,
  output logic [1:0]       sent
);

  logic [3:0]       in_valid;
  logic [3:0][45:0] in_word;
  logic [3:0]       waiting;
  logic [3:0][45:0] head_word;
  logic [3:0]       pop;
  logic [1:0]       turn;

  logic [7:0]       waiting_twice;
  logic [7:0]       first_twice;
  logic [7:0]       second_twice;
  logic [3:0]       rotated;
  logic [3:0]       first_rotated;
  logic [3:0]       rest_rotated;
  logic [3:0]       second_rotated;
  logic [3:0]       first_pick;
  logic [3:0]       second_pick;
  logic [3:0]       last_pick;
  logic [1:0]       last_slice;
  logic [45:0]      first_word;
  logic [45:0]      second_word;
  logic             have_first;
  logic             have_second;
  logic             free0;
  logic             free1;
  logic             take0;
  logic             take1;

  // per-slice input registers and buffers
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic [7:0][45:0] buffer_word;
    logic [2:0]       buffer_head;
    logic [3:0]       buffer_count;
    logic [2:0]       tail;
    logic             buffered;
    logic             push;
    logic             leave;
    logic [3:0]       owed;
    logic             credit_next;

    assign buffered       = buffer_count != 4'd0;
    assign waiting[s]     = buffered || in_valid[s];
    assign head_word[s]   = buffered ? buffer_word[buffer_head] : in_word[s];
    assign push           = in_valid[s] && !(pop[s] && !buffered);
    assign leave          = pop[s] && buffered;
    assign tail           = buffer_head + buffer_count[2:0];

    // a credit for every entry that leaves, after the whole depth owed from reset
    assign credit_next = !hold && (pop[s] || owed != 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[s]         <= 1'b0;
        buffer_head         <= '0;
        buffer_count        <= '0;
        owed                <= 4'd8;
        slice_dec_credit[s] <= 1'b0;
      end else begin
        in_valid[s]         <= slice_dec_valid[s];
        buffer_head         <= buffer_head + {2'd0, leave};
        buffer_count        <= buffer_count + {3'd0, push} - {3'd0, leave};
        owed                <= owed + {3'd0, pop[s]} - {3'd0, credit_next};
        slice_dec_credit[s] <= credit_next;
      end
    end

    always_ff @(posedge clk) begin
      if (slice_dec_valid[s]) begin
        in_word[s] <= slice_dec_word[s];
      end
      if (push) begin
        buffer_word[tail] <= in_word[s];
      end
    end
  end

  // two waiting slices in turn order
  assign waiting_twice  = {waiting, waiting};
  assign rotated        = waiting_twice[3'(turn) +: 4];
  assign first_rotated  = rotated & (~rotated + 4'd1);
  assign rest_rotated   = rotated & ~first_rotated;
  assign second_rotated = rest_rotated & (~rest_rotated + 4'd1);
  assign first_twice    = {first_rotated, first_rotated};
  assign second_twice   = {second_rotated, second_rotated};
  assign first_pick     = first_twice[3'd4 - 3'(turn) +: 4];
  assign second_pick    = second_twice[3'd4 - 3'(turn) +: 4];
  assign have_first     = first_pick != 4'd0;
  assign have_second    = second_pick != 4'd0;

  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int s = 0; s < 4; s++) begin
      first_word  = first_word | (head_word[s] & {46{first_pick[s]}});
      second_word = second_word | (head_word[s] & {46{second_pick[s]}});
    end
  end

  // lane 0 is filled first
  assign free0     = !dec0_valid || dec0_ready;
  assign free1     = !dec1_valid || dec1_ready;
  assign take0     = free0 && have_first;
  assign take1     = free1 && (free0 ? have_second : have_first);
  assign pop       = (free0 || free1 ? first_pick : 4'd0) | (free0 && free1 ? second_pick : 4'd0);
  assign last_pick = free0 && free1 && have_second ? second_pick : first_pick;

  always_ff @(posedge clk) begin
    dec0_valid <= rst_n_raw && rst_n && (take0 || !free0);
    dec1_valid <= rst_n_raw && rst_n && (take1 || !free1);
  end

  always_ff @(posedge clk) begin
    if (take0) begin
      dec0_data <= {time_next, first_word};
    end
    if (take1) begin
      dec1_data <= {time_next, free0 ? second_word : first_word};
    end
  end

  // round robin from the slice after the last one sent
  always_comb begin
    last_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (last_pick[s]) begin
        last_slice = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (pop != 4'd0) begin
      turn <= last_slice + 2'd1;
    end
  end

  assign sent = {dec1_valid && dec1_ready, dec0_valid && dec0_ready};

endmodule
