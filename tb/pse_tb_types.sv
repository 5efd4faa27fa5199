package pse_tb_types;

  localparam int PATHS = 16;
  localparam int SLICES = 4;
  localparam int CONNECTIONS = 512;
  localparam int RATE_COLUMN = 16;
  localparam int STATUS_COLUMN = 31;

  localparam bit [1:0] STATUS_SENT = 2'b01;
  localparam bit [1:0] STATUS_NONE = 2'b10;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // changes that the slices must carry, reported in status bits 50 and 49
  localparam bit TIE_BREAK = 1'b0;
  localparam bit LOSS_FLAG = 1'b0;

  localparam bit [19:0] GLOBAL_BASE = 20'h80000;
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h04;
  localparam bit [7:0] REG_DEC_COUNT = 8'h08;
  localparam bit [7:0] REG_ACK_COUNT = 8'h0c;
  localparam bit [7:0] REG_ACK_DROP_COUNT = 8'h10;
  localparam bit [7:0] REG_TIME = 8'h14;

  // path columns 0 to 15, then the rate entry
  typedef bit [RATE_COLUMN:0][63:0] table_t;

  typedef bit [31:0] word_list_t[$];

  typedef struct packed {
    int cycle;
    bit [3:0] path;
    bit [15:0] bytes;
    bit [15:0] sample;
    bit ecn;
    bit loss;
    bit [15:0] window;
  } ack_t;

  typedef struct packed {
    int serial;
    int done_cycle;
    bit optional;
    bit [4:0] column;
    bit [63:0] mask;
    bit [63:0] data;
  } cfg_t;

  typedef struct packed {
    int tag;
    int connection;
    int length;
    int cycle;
    bit appeared;
  } request_t;

  function automatic int slice_of(int connection);
    bit [8:0] c = connection[8:0];
    bit [1:0] s = c[1:0] ^ c[3:2] ^ c[5:4] ^ c[7:6] ^ {1'b0, c[8]};
    return int'(s);
  endfunction

  function automatic int local_of(int connection);
    return (connection >> 2) & 127;
  endfunction

  function automatic int connection_at(int slice, int local_index);
    bit [8:0] c;
    bit [1:0] s = slice[1:0];
    c[8:2] = local_index[6:0];
    c[1:0] = s ^ c[3:2] ^ c[5:4] ^ c[7:6] ^ {1'b0, c[8]};
    return int'(c);
  endfunction

  function automatic bit [19:0] table_address(int connection, int column, int half);
    bit [19:0] a = '0;
    a[16:15] = slice_of(connection);
    a[14:10] = column[4:0];
    a[9:3] = local_of(connection);
    a[2] = half[0];
    return a;
  endfunction

  function automatic int time_at(int cycle);
    return (cycle >> 4) & 32'h3ffff;
  endfunction

  // entry fields
  function automatic bit [63:0] column_word(bit enable, bit [15:0] label, bit [7:0] marks, bit [15:0] rtt, bit [19:0] bytes);
    bit [63:0] w = '0;
    w[0] = enable;
    w[16:1] = label;
    w[24:17] = marks;
    w[40:25] = rtt;
    w[60:41] = bytes;
    return w;
  endfunction

  function automatic bit [63:0] rate_word(bit [4:0] exponent, bit [15:0] window, bit [3:0] count);
    bit [63:0] w = '0;
    w[4:0] = exponent;
    w[20:5] = window;
    w[24:21] = count;
    return w;
  endfunction

  function automatic int popcount8(bit [7:0] v);
    int n = 0;
    for (int i = 0; i < 8; i++) n += v[i];
    return n;
  endfunction

  // acknowledgment update of one connection
  function automatic table_t apply_ack(table_t t, ack_t a);
    bit [63:0] w = t[a.path];
    bit [63:0] r = t[RATE_COLUMN];
    int unsigned bytes = w[60:41];
    int unsigned rtt = w[40:25];
    bit mark = a.ecn | a.loss;
    bit [4:0] exponent = r[4:0];
    bit [3:0] count = r[24:21];

    bytes = (a.bytes <= bytes) ? bytes - a.bytes : 0;
    rtt = rtt - (rtt >> 3) + (a.sample >> 3);
    w[60:41] = bytes[19:0];
    w[40:25] = rtt[15:0];
    w[24:17] = {w[23:17], mark};

    if (mark) begin
      if (exponent != 0) exponent = exponent - 1;
      count = 0;
    end else if (count == 15) begin
      if (exponent != 31) exponent = exponent + 1;
      count = 0;
    end else begin
      count = count + 1;
    end
    r[4:0] = exponent;
    r[20:5] = a.window;
    r[24:21] = count;

    t[a.path] = w;
    t[RATE_COLUMN] = r;
    return t;
  endfunction

  function automatic table_t apply_cfg(table_t t, cfg_t c);
    t[c.column] = (t[c.column] & ~c.mask) | (c.data & c.mask);
    return t;
  endfunction

  // decision of one request against one table and one congestion copy, in
  // which the tie-break prefers a clear newest mark among equal costs
  function automatic void decide(input table_t t, input int length, input bit [127:0] congestion,
                                 output bit [1:0] status, output bit [3:0] path,
                                 output bit [15:0] label, output table_t next);
    bit [63:0] r = t[RATE_COLUMN];
    int unsigned exponent = r[4:0];
    int unsigned window = r[20:5];
    bit all_zero = 1;
    int best = -1;
    int unsigned best_cost = 0;

    for (int p = 0; p < PATHS; p++)
      if (t[p][60:41] != 0) all_zero = 0;

    for (int p = 0; p < PATHS; p++) begin
      bit [63:0] w = t[p];
      int unsigned bytes = w[60:41];
      int unsigned cost;
      bit eligible;
      if (!w[0]) continue;
      if (all_zero) eligible = length <= (window << 8);
      else eligible = bytes + length <= (window << 4);
      if (!eligible) continue;
      cost = w[40:25] + (bytes >> exponent) + 64 * popcount8(w[24:17]) + 4 * congestion[8*p +: 8];
      if (cost > 65535) cost = 65535;
      if (best < 0 || cost < best_cost || (TIE_BREAK && cost == best_cost && t[best][17] && !w[17])) begin
        best = p;
        best_cost = cost;
      end
    end

    next = t;
    if (best < 0) begin
      status = STATUS_NONE;
      path = 0;
      label = 0;
    end else begin
      int unsigned bytes = t[best][60:41];
      bytes = bytes + length;
      if (bytes > 1048575) bytes = 1048575;
      status = STATUS_SENT;
      path = best[3:0];
      label = t[best][16:1];
      next[best][60:41] = bytes[19:0];
    end
  endfunction

endpackage
