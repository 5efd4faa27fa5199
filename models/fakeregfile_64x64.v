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

  reg [63:0] words [0:63];

  // the read samples the array before a write at the same edge lands,
  // so it returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= words[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (wdata_in & wmask_in) | (words[waddr_in] & ~wmask_in);
  end

endmodule
