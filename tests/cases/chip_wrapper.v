// The block as a chip instantiates it, for reading back its hand-off views
module chip_wrapper (
  core_clk, cfg_clk, fabric_clk, core_rst_n, cfg_rst_n, fabric_rst_n,
  tap0_valid, tap0_channel, tap0_data, tap0_sof, tap0_sof_lane,
  tap1_valid, tap1_channel, tap1_data, tap1_sof, tap1_sof_lane,
  tap2_valid, tap2_channel, tap2_data, tap2_sof, tap2_sof_lane,
  tap3_valid, tap3_channel, tap3_data, tap3_sof, tap3_sof_lane,
  through_in, through_out,
  axi_awaddr, axi_awvalid, axi_awready, axi_wdata, axi_wstrb, axi_wvalid, axi_wready,
  axi_bresp, axi_bvalid, axi_bready, axi_araddr, axi_arvalid, axi_arready,
  axi_rdata, axi_rresp, axi_rvalid, axi_rready,
  irq, second_tick, scan_in, scan_out, scan_en, test_mode
);
  input core_clk;
  input cfg_clk;
  input fabric_clk;
  input core_rst_n;
  input cfg_rst_n;
  input fabric_rst_n;
  input tap0_valid;
  input [7:0] tap0_channel;
  input [255:0] tap0_data;
  input tap0_sof;
  input [4:0] tap0_sof_lane;
  input tap1_valid;
  input [7:0] tap1_channel;
  input [255:0] tap1_data;
  input tap1_sof;
  input [4:0] tap1_sof_lane;
  input tap2_valid;
  input [7:0] tap2_channel;
  input [255:0] tap2_data;
  input tap2_sof;
  input [4:0] tap2_sof_lane;
  input tap3_valid;
  input [7:0] tap3_channel;
  input [255:0] tap3_data;
  input tap3_sof;
  input [4:0] tap3_sof_lane;
  input [639:0] through_in;
  output [639:0] through_out;
  input [18:0] axi_awaddr;
  input axi_awvalid;
  output axi_awready;
  input [31:0] axi_wdata;
  input [3:0] axi_wstrb;
  input axi_wvalid;
  output axi_wready;
  output [1:0] axi_bresp;
  output axi_bvalid;
  input axi_bready;
  input [18:0] axi_araddr;
  input axi_arvalid;
  output axi_arready;
  output [31:0] axi_rdata;
  output [1:0] axi_rresp;
  output axi_rvalid;
  input axi_rready;
  output irq;
  input second_tick;
  input [39:0] scan_in;
  output [39:0] scan_out;
  input scan_en;
  input test_mode;

  tcm_bank u_bank (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .tap0_valid(tap0_valid),
    .tap0_channel(tap0_channel),
    .tap0_data(tap0_data),
    .tap0_sof(tap0_sof),
    .tap0_sof_lane(tap0_sof_lane),
    .tap1_valid(tap1_valid),
    .tap1_channel(tap1_channel),
    .tap1_data(tap1_data),
    .tap1_sof(tap1_sof),
    .tap1_sof_lane(tap1_sof_lane),
    .tap2_valid(tap2_valid),
    .tap2_channel(tap2_channel),
    .tap2_data(tap2_data),
    .tap2_sof(tap2_sof),
    .tap2_sof_lane(tap2_sof_lane),
    .tap3_valid(tap3_valid),
    .tap3_channel(tap3_channel),
    .tap3_data(tap3_data),
    .tap3_sof(tap3_sof),
    .tap3_sof_lane(tap3_sof_lane),
    .through_in(through_in),
    .through_out(through_out),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .irq(irq),
    .second_tick(second_tick),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );
endmodule
