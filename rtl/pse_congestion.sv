module pse_congestion #(
  parameter int PATHS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      event_valid,
  input  logic [1:0][3:0] event_path,
  input  logic [1:0]      event_mark,
  input  logic [2:0]      shift,
  input  logic            refresh,
  output logic [127:0]    level
);

  // a + ((255 - a) >> k) for a mark, else a - (a >> k), with one shifter and one adder
  function automatic logic [7:0] step(input logic [7:0] average, input logic mark, input logic [2:0] amount);
    logic [7:0] term;
    term = (~average >> amount) | (mark ? 8'd0 : ~(8'hff >> amount));
    return average + term + {7'd0, !mark};
  endfunction

  for (genvar p = 0; p < 16; p++) begin : gen_path
    if (p < PATHS) begin : gen_used
      logic [2:0] shift_q;
      logic [1:0] hit;
      logic [1:0] mark;
      logic [7:0] average;
      logic [7:0] after_first;
      logic [7:0] after_second;
      logic [7:0] copy;

      // events of this path one cycle after the lane registers, with a copy of the shift,
      // so that only the two chained steps remain in the cycle of the average
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hit <= '0;
        end else begin
          hit <= {event_valid[1] && event_path[1] == 4'(p), event_valid[0] && event_path[0] == 4'(p)};
        end
      end

      always_ff @(posedge clk) begin
        mark    <= event_mark;
        shift_q <= shift;
      end

      // lane 0 first, then lane 1 on its result
      assign after_first  = hit[0] ? step(average, mark[0], shift_q) : average;
      assign after_second = hit[1] ? step(after_first, mark[1], shift_q) : after_first;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          average <= '0;
        end else begin
          average <= after_second;
        end
      end

      // the copy takes the average with the updates of this edge, which are those of
      // acknowledgments accepted three cycles before; it needs no reset, since the first
      // copy is taken long before the tables are cleared
      always_ff @(posedge clk) begin
        if (refresh) begin
          copy <= after_second;
        end
      end

      assign level[8*p+:8] = copy;
    end else begin : gen_unused
      assign level[8*p+:8] = 8'd0;
    end
  end

endmodule
