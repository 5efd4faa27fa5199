  // clocks
  real period_ns;
  bit running;
  logic clk;
  logic axi_clock;
  logic axi_phase;

  // ports
  logic rst_n;
  logic req0_valid;
  logic req0_ready;
  logic [63:0] req0_data;
  logic req1_valid;
  logic req1_ready;
  logic [63:0] req1_data;
  logic ack0_valid;
  logic ack0_ready;
  logic [95:0] ack0_data;
  logic ack1_valid;
  logic ack1_ready;
  logic [95:0] ack1_data;
  logic dec0_valid;
  logic dec0_ready;
  logic [63:0] dec0_data;
  logic dec1_valid;
  logic dec1_ready;
  logic [63:0] dec1_data;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [19:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [19:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  pse_top dut (.*);

  // clock generation

  initial begin
    clk = 0;
    wait (running);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the outside AXI clock rises with every second rising edge of clk
  initial begin
    axi_clock = 0;
    wait (running);
    #(period_ns / 2.0);
    forever begin
      axi_clock = 1;
      #(period_ns);
      axi_clock = 0;
      #(period_ns);
    end
  end

  always @(posedge axi_clock) axi_phase <= 1'b1;
  always @(negedge axi_clock) axi_phase <= 1'b0;
