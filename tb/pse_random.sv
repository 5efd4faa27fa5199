package pse_random_pkg;

  // xorshift generator, so that every simulator draws the same stimulus
  class pse_random;

    bit [63:0] seed;

    function new(bit [63:0] seed);
      this.seed = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (this.seed == 0) this.seed = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      seed ^= seed << 13;
      seed ^= seed >> 7;
      seed ^= seed << 17;
      return seed;
    endfunction

    // uniform in 0 to n - 1
    function int below(int n);
      bit [63:0] v = next();
      if (n <= 1) return 0;
      return int'(v[62:32] % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

endpackage
