package pse_lane_source_pkg;

  // valid/ready source: holds each word until it is taken
  class pse_lane_source;

    bit valid;
    bit [95:0] data;
    bit [95:0] words[$];
    int taken;

    function new();
      valid = 0;
      data = '0;
      taken = 0;
    endfunction

    function void push(bit [95:0] word);
      words.push_back(word);
    endfunction

    function int waiting();
      return words.size() + valid;
    endfunction

    function void clear();
      words = {};
      valid = 0;
    endfunction

    // called at each clock edge with the ready seen in the cycle that ends
    function bit step(bit ready, output bit [95:0] word);
      bit accepted = valid && ready;
      word = data;
      if (accepted) taken++;
      if (accepted || !valid) begin
        if (words.size() != 0) begin
          valid = 1;
          data = words.pop_front();
        end else begin
          valid = 0;
        end
      end
      return accepted;
    endfunction

  endclass

endpackage
