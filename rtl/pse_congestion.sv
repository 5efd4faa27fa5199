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

  for (genvar p = 0; p < 16; p++) begin : gen_path
    if (p < PATHS) begin : gen_used
      logic [7:0] average;
      logic [7:0] copy;
      logic [7:0] after_first;
      logic [7:0] after_second;
      logic [7:0] first_rise;
      logic [7:0] first_fall;
      logic [7:0] second_rise;
      logic [7:0] second_fall;

      // lane 0 first, then lane 1 on its result
      assign first_rise   = average + (~average >> shift);
      assign first_fall   = average - (average >> shift);
      assign after_first  = event_valid[0] && event_path[0] == 4'(p) ? (event_mark[0] ? first_rise : first_fall) : average;
      assign second_rise  = after_first + (~after_first >> shift);
      assign second_fall  = after_first - (after_first >> shift);
      assign after_second = event_valid[1] && event_path[1] == 4'(p) ? (event_mark[1] ? second_rise : second_fall) : after_first;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          average <= '0;
        end else begin
          average <= after_second;
        end
      end

      // the copy needs no reset, since the first one is taken long before the tables are cleared
      always_ff @(posedge clk) begin
        if (refresh) begin
          copy <= average;
        end
      end

      assign level[8*p+:8] = copy;
    end else begin : gen_unused
      assign level[8*p+:8] = 8'd0;
    end
  end

endmodule
