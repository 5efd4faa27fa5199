module pse_bridge (
  input  logic             clk,
  input  logic             hold,
  input  logic             axi_phase_q,
  input  logic [3:0]       slice_ready,
  input  logic             start,
  input  logic             access_write,
  input  logic [16:2]      address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  output logic             busy,
  output logic             done,
  output logic             error,
  output logic [31:0]      read_data,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [11:0]      cfg_addr,
  output logic [63:0]      cfg_mask,
  output logic [63:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][63:0] cfg_rdata
);

  logic [1:0]  request_slice;
  logic        start_now;
  logic        launch;
  logic        refuse;
  logic        lost;
  logic        finish;
  logic [1:0]  target;
  logic        half;
  logic [3:0]  returned;
  logic [7:0]  mask_bytes;
  logic [31:0] data;

  // the start pulse lasts two core cycles; take it in the first
  assign start_now     = start && !axi_phase_q;
  assign request_slice = address[16:15];

  // hold rises at the first edge that samples rst_n low and falls when the tables are
  // cleared, so a core reset or a slice that is not ready ends the access with an error
  assign launch = start_now && !hold && slice_ready[request_slice];
  assign refuse = start_now && !launch;
  assign lost   = busy && (hold || !slice_ready[target]);
  assign finish = busy && !lost && returned[target];

  always_ff @(posedge clk) begin
    if (hold) begin
      busy <= 1'b0;
    end else begin
      busy <= launch || (busy && !lost && !finish);
    end
  end

  // results are held until an axi_clk edge has taken them
  always_ff @(posedge clk) begin
    done <= refuse || lost || finish || (done && !axi_phase_q);
    if (refuse || lost || finish) begin
      error <= !finish;
    end
  end

  // access to the slice
  always_ff @(posedge clk) begin
    cfg_valid <= launch ? 4'd1 << request_slice : 4'd0;
    if (launch) begin
      target     <= request_slice;
      half       <= address[2];
      cfg_write  <= access_write;
      cfg_addr   <= {address[14:10], address[9:3]};
      mask_bytes <= access_write ? (address[2] ? {write_strobe, 4'd0} : {4'd0, write_strobe}) : 8'd0;
      data       <= write_data;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_mask
    assign cfg_mask[8*b+:8] = {8{mask_bytes[b]}};
  end

  assign cfg_wdata = {data, data};

  // answer from the slice
  always_ff @(posedge clk) begin
    if (hold) begin
      returned <= '0;
    end else begin
      returned <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rvalid[target]) begin
      read_data <= half ? cfg_rdata[target][63:32] : cfg_rdata[target][31:0];
    end
  end

endmodule
