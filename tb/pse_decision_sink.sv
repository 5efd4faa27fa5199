package pse_decision_sink_pkg;

  import pse_random_pkg::*;

  // decision lane: ready pattern and the first appearance of each word
  class pse_decision_sink;

    int lane;
    bit ready;
    int percent;
    pse_random random;

    bit last_valid;
    bit last_taken;
    bit last_ready;
    bit [63:0] last_data;
    int first_cycle;
    string error;

    function new(int lane, pse_random random);
      this.lane = lane;
      this.random = random;
      ready = 1;
      percent = 100;
      forget();
    endfunction

    function void forget();
      last_valid = 0;
      last_taken = 0;
      last_ready = 0;
      last_data = '0;
      first_cycle = 0;
    endfunction

    // free for the next word, whether or not its ready is counted
    function bit free(bit count_ready);
      return (!last_valid || last_taken) && (last_ready || !count_ready);
    endfunction

    // a word is new when the lane was empty or its last word was taken
    function void step(input bit valid, input bit [63:0] data, input int cycle,
                       output bit appeared, output bit taken);
      error = "";
      appeared = 0;
      taken = valid && ready;
      if (valid) begin
        if (last_valid && !last_taken) begin
          if (data != last_data)
            error = $sformatf("decision lane %0d changed its word while not taken: %h then %h",
                              lane, last_data, data);
        end else begin
          appeared = 1;
          first_cycle = cycle;
        end
      end else if (last_valid && !last_taken) begin
        error = $sformatf("decision lane %0d dropped valid before its word %h was taken", lane, last_data);
      end
      last_valid = valid;
      last_taken = taken;
      last_ready = ready;
      last_data = data;
      ready = random.below(100) < percent;
    endfunction

  endclass

endpackage
