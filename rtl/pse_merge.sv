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

  logic [1:0]       lane0_slice;
  logic [1:0]       lane1_slice;
  logic [3:0]       held0;
  logic [3:0]       held1;
  logic [3:0]       first_all;
  logic [3:0]       second_all;
  logic [3:0]       first_past0;
  logic [3:0]       first_past1;
  logic             free0;
  logic             free1;
  logic [3:0]       lane0_pick;
  logic [3:0]       lane1_pick;
  logic [45:0]      lane0_word;
  logic [45:0]      lane1_word;

  function automatic logic [3:0] first_in_turn(input logic [3:0] candidates, input logic [1:0] start);
    logic [7:0] candidates_twice;
    logic [3:0] rotated;
    logic [3:0] lowest;
    logic [7:0] lowest_twice;
    candidates_twice = {candidates, candidates};
    rotated          = candidates_twice[3'(start) +: 4];
    lowest           = rotated & (~rotated + 4'd1);
    lowest_twice     = {lowest, lowest};
    return lowest_twice[3'd4 - 3'(start) +: 4];
  endfunction

  function automatic logic [45:0] word_of(input logic [3:0] pick, input logic [3:0][45:0] words);
    logic [45:0] word;
    word = '0;
    for (int s = 0; s < 4; s++) begin
      word = word | (words[s] & {46{pick[s]}});
    end
    return word;
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] pick);
    logic [1:0] index;
    index = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (pick[s]) begin
        index = 2'(s);
      end
    end
    return index;
  endfunction

  // per-slice input registers and buffers
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic [7:0][45:0] buffer_word;
    logic [2:0]       buffer_head;
    logic [3:0]       buffer_count;
    logic [2:0]       tail;
    logic             buffered;
    logic             leave;
    logic [3:0]       count_kept;
    logic [3:0]       owed;
    logic             credit_next;

    assign buffered       = buffer_count != 4'd0;
    assign waiting[s]     = buffered || in_valid[s];
    assign head_word[s]   = buffered ? buffer_word[buffer_head] : in_word[s];
    assign leave          = pop[s] && buffered;
    assign tail           = buffer_head + buffer_count[2:0];
    assign count_kept     = buffer_count + {3'd0, in_valid[s]};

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
        buffer_count        <= pop[s] ? count_kept - 4'd1 : count_kept;
        owed                <= hold || owed == 4'd0 ? owed : owed - {3'd0, !pop[s]};
        slice_dec_credit[s] <= credit_next;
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

    // a slice sends only against a credit, so a full buffer never takes a decision
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(in_valid[s] && buffer_count == 4'd8));
      end
    end

    always_ff @(posedge clk) begin
      if (slice_dec_valid[s]) begin
        in_word[s] <= slice_dec_word[s];
      end
      // written whenever a decision arrives, so the enable does not wait for dec*_ready;
      // a decision that goes straight to a lane leaves the free tail entry unused
      if (in_valid[s]) begin
        buffer_word[tail] <= in_word[s];
      end
    end
  end

  // candidates in turn order, prepared before dec*_ready is known; a slice whose
  // decision waits in a lane that is not ready is held back, to keep its order
  assign held0       = dec0_valid ? 4'd1 << lane0_slice : 4'd0;
  assign held1       = dec1_valid ? 4'd1 << lane1_slice : 4'd0;
  assign first_all   = first_in_turn(waiting, turn);
  assign second_all  = first_in_turn(waiting & ~first_all, turn);
  assign first_past0 = first_in_turn(waiting & ~held0, turn);
  assign first_past1 = first_in_turn(waiting & ~held1, turn);

  // a lane is free when it is ready; an empty lane that is not ready is filled only
  // when neither lane is ready or full, so that a sink that waits for valid still sees one
  assign free0 = dec0_ready || (!dec0_valid && !dec1_valid && !dec1_ready);
  assign free1 = dec1_ready;

  // lane 0 is filled first
  assign lane0_pick = free1 ? first_all : first_past1;
  assign lane1_pick = free0 ? second_all : first_past0;
  assign lane0_word = free1 ? word_of(first_all, head_word) : word_of(first_past1, head_word);
  assign lane1_word = free0 ? word_of(second_all, head_word) : word_of(first_past0, head_word);
  assign pop        = (free0 ? lane0_pick : 4'd0) | (free1 ? lane1_pick : 4'd0);

  always_ff @(posedge clk) begin
    dec0_valid <= rst_n_raw && rst_n && (free0 ? lane0_pick != 4'd0 : dec0_valid);
    dec1_valid <= rst_n_raw && rst_n && (free1 ? lane1_pick != 4'd0 : dec1_valid);
  end

  // a free lane loads even with nothing to send, which keeps dec*_ready off the enables
  always_ff @(posedge clk) begin
    if (free0) begin
      dec0_data   <= {time_next, lane0_word};
      lane0_slice <= index_of(lane0_pick);
    end
    if (free1) begin
      dec1_data   <= {time_next, lane1_word};
      lane1_slice <= index_of(lane1_pick);
    end
  end

  // the turn moves on every cycle, so every slice comes first once in four cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign sent = {dec1_valid && dec1_ready, dec0_valid && dec0_ready};

endmodule
