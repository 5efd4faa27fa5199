// every read returns a free word
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  wire [63:0] free_word = $anyseq;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= free_word;
    end
  end

endmodule
