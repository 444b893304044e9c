// Top level of the monitor bank, with four tcm_slice partitions and the spine logic between them
module tcm_bank (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fabric_rst_n,

  input  logic         tap0_valid,
  input  logic [7:0]   tap0_channel,
  input  logic [255:0] tap0_data,
  input  logic         tap0_sof,
  input  logic [4:0]   tap0_sof_lane,
  input  logic         tap1_valid,
  input  logic [7:0]   tap1_channel,
  input  logic [255:0] tap1_data,
  input  logic         tap1_sof,
  input  logic [4:0]   tap1_sof_lane,
  input  logic         tap2_valid,
  input  logic [7:0]   tap2_channel,
  input  logic [255:0] tap2_data,
  input  logic         tap2_sof,
  input  logic [4:0]   tap2_sof_lane,
  input  logic         tap3_valid,
  input  logic [7:0]   tap3_channel,
  input  logic [255:0] tap3_data,
  input  logic         tap3_sof,
  input  logic [4:0]   tap3_sof_lane,

  input  logic [639:0] through_in,
  output logic [639:0] through_out,

  input  logic [18:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [18:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  output logic         irq,
  input  logic         second_tick,

  // Chains 0 to 7 belong to the spine and are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // reset synchronisers
  logic core_reset_synced_n;
  logic cfg_reset_n;
  logic fabric_reset_synced_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_synced_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_synced_n)
  );

  // Core reset distribution. Each slice and the spine get their own register,
  // all fed from the synchroniser, so every core_clk reset releases on the
  // same edge. Synthesis must keep the five copies apart, since each one is
  // placed beside the pins it drives. In test mode the pin drives them
  // directly, as it does through the synchroniser.
  logic [3:0] slice_reset_n;
  logic       core_reset_n;

  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    (* keep *) logic slice_reset_q;

    always_ff @(posedge core_clk) begin
      slice_reset_q <= core_reset_synced_n;
    end

    assign slice_reset_n[s] = test_mode ? core_rst_n : slice_reset_q;
  end

  (* keep *) logic spine_reset_q;

  always_ff @(posedge core_clk) begin
    spine_reset_q <= core_reset_synced_n;
  end

  assign core_reset_n = test_mode ? core_rst_n : spine_reset_q;

  // Fabric reset distribution. The through bus stands in three register
  // columns 250 um apart, so each column gets its own register, placed in
  // the column and fed from the synchroniser. A single net from the
  // synchroniser to all 1,920 registers missed setup at the slow corner.
  // Synthesis must keep the three copies apart, and test mode bypasses
  // them as it does the synchroniser.
  logic fabric_west_reset_n;
  logic fabric_middle_reset_n;
  logic fabric_east_reset_n;

  (* keep *) logic through_west_reset_q;
  (* keep *) logic through_middle_reset_q;
  (* keep *) logic through_east_reset_q;

  always_ff @(posedge fabric_clk) begin
    through_west_reset_q <= fabric_reset_synced_n;
    through_middle_reset_q <= fabric_reset_synced_n;
    through_east_reset_q <= fabric_reset_synced_n;
  end

  assign fabric_west_reset_n = test_mode ? fabric_rst_n : through_west_reset_q;
  assign fabric_middle_reset_n = test_mode ? fabric_rst_n : through_middle_reset_q;
  assign fabric_east_reset_n = test_mode ? fabric_rst_n : through_east_reset_q;

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // tap retiming
  logic [3:0]        tap_valid;
  logic [3:0][7:0]   tap_channel;
  logic [3:0][255:0] tap_data;
  logic [3:0]        tap_sof;
  logic [3:0][4:0]   tap_sof_lane;

  tap_retime u_tap0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (tap0_valid),
    .in_channel   (tap0_channel),
    .in_data      (tap0_data),
    .in_sof       (tap0_sof),
    .in_sof_lane  (tap0_sof_lane),
    .out_valid    (tap_valid[0]),
    .out_channel  (tap_channel[0]),
    .out_data     (tap_data[0]),
    .out_sof      (tap_sof[0]),
    .out_sof_lane (tap_sof_lane[0])
  );

  tap_retime u_tap1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (tap1_valid),
    .in_channel   (tap1_channel),
    .in_data      (tap1_data),
    .in_sof       (tap1_sof),
    .in_sof_lane  (tap1_sof_lane),
    .out_valid    (tap_valid[1]),
    .out_channel  (tap_channel[1]),
    .out_data     (tap_data[1]),
    .out_sof      (tap_sof[1]),
    .out_sof_lane (tap_sof_lane[1])
  );

  tap_retime u_tap2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (tap2_valid),
    .in_channel   (tap2_channel),
    .in_data      (tap2_data),
    .in_sof       (tap2_sof),
    .in_sof_lane  (tap2_sof_lane),
    .out_valid    (tap_valid[2]),
    .out_channel  (tap_channel[2]),
    .out_data     (tap_data[2]),
    .out_sof      (tap_sof[2]),
    .out_sof_lane (tap_sof_lane[2])
  );

  tap_retime u_tap3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (tap3_valid),
    .in_channel   (tap3_channel),
    .in_data      (tap3_data),
    .in_sof       (tap3_sof),
    .in_sof_lane  (tap3_sof_lane),
    .out_valid    (tap_valid[3]),
    .out_channel  (tap_channel[3]),
    .out_data     (tap_data[3]),
    .out_sof      (tap_sof[3]),
    .out_sof_lane (tap_sof_lane[3])
  );

  // slices
  logic [3:0]        host_req;
  logic              host_write;
  logic [12:0]       host_addr;
  logic [31:0]       host_wdata;
  logic [3:0]        host_wstrb;
  logic [3:0]        host_ack;
  logic [3:0][31:0]  host_rdata;
  logic [3:0]        host_error;
  logic [3:0]        host_clearing;
  logic [3:0]        snap_req;
  logic [3:0][7:0]   snap_channel;
  logic [3:0]        snap_ack;
  logic [3:0][255:0] snap_rdata;
  logic [3:0]        alarm_drop;
  logic [3:0]        alarm_defect;
  logic [3:0]        alarm_dm;

  tcm_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[0]),
    .tap_valid     (tap_valid[0]),
    .tap_channel   (tap_channel[0]),
    .tap_data      (tap_data[0]),
    .tap_sof       (tap_sof[0]),
    .tap_sof_lane  (tap_sof_lane[0]),
    .host_req      (host_req[0]),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_wstrb    (host_wstrb),
    .host_ack      (host_ack[0]),
    .host_rdata    (host_rdata[0]),
    .host_error    (host_error[0]),
    .host_clearing (host_clearing[0]),
    .snap_req      (snap_req[0]),
    .snap_channel  (snap_channel[0]),
    .snap_ack      (snap_ack[0]),
    .snap_rdata    (snap_rdata[0]),
    .alarm_drop    (alarm_drop[0]),
    .alarm_defect  (alarm_defect[0]),
    .alarm_dm      (alarm_dm[0]),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tcm_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[1]),
    .tap_valid     (tap_valid[1]),
    .tap_channel   (tap_channel[1]),
    .tap_data      (tap_data[1]),
    .tap_sof       (tap_sof[1]),
    .tap_sof_lane  (tap_sof_lane[1]),
    .host_req      (host_req[1]),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_wstrb    (host_wstrb),
    .host_ack      (host_ack[1]),
    .host_rdata    (host_rdata[1]),
    .host_error    (host_error[1]),
    .host_clearing (host_clearing[1]),
    .snap_req      (snap_req[1]),
    .snap_channel  (snap_channel[1]),
    .snap_ack      (snap_ack[1]),
    .snap_rdata    (snap_rdata[1]),
    .alarm_drop    (alarm_drop[1]),
    .alarm_defect  (alarm_defect[1]),
    .alarm_dm      (alarm_dm[1]),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tcm_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[2]),
    .tap_valid     (tap_valid[2]),
    .tap_channel   (tap_channel[2]),
    .tap_data      (tap_data[2]),
    .tap_sof       (tap_sof[2]),
    .tap_sof_lane  (tap_sof_lane[2]),
    .host_req      (host_req[2]),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_wstrb    (host_wstrb),
    .host_ack      (host_ack[2]),
    .host_rdata    (host_rdata[2]),
    .host_error    (host_error[2]),
    .host_clearing (host_clearing[2]),
    .snap_req      (snap_req[2]),
    .snap_channel  (snap_channel[2]),
    .snap_ack      (snap_ack[2]),
    .snap_rdata    (snap_rdata[2]),
    .alarm_drop    (alarm_drop[2]),
    .alarm_defect  (alarm_defect[2]),
    .alarm_dm      (alarm_dm[2]),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tcm_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[3]),
    .tap_valid     (tap_valid[3]),
    .tap_channel   (tap_channel[3]),
    .tap_data      (tap_data[3]),
    .tap_sof       (tap_sof[3]),
    .tap_sof_lane  (tap_sof_lane[3]),
    .host_req      (host_req[3]),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_wstrb    (host_wstrb),
    .host_ack      (host_ack[3]),
    .host_rdata    (host_rdata[3]),
    .host_error    (host_error[3]),
    .host_clearing (host_clearing[3]),
    .snap_req      (snap_req[3]),
    .snap_channel  (snap_channel[3]),
    .snap_ack      (snap_ack[3]),
    .snap_rdata    (snap_rdata[3]),
    .alarm_drop    (alarm_drop[3]),
    .alarm_defect  (alarm_defect[3]),
    .alarm_dm      (alarm_dm[3]),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  assign scan_out[7:0] = 8'd0;

  // snapshot engine and SRAMs
  logic [3:0]        sram_enable;
  logic [3:0]        sram_write;
  logic [3:0][7:0]   sram_address;
  logic [3:0][255:0] sram_write_data;
  logic [3:0][255:0] sram_read_data;
  logic              snapshot_req;
  logic [1:0]        snapshot_slice;
  logic [7:0]        snapshot_channel;
  logic [2:0]        snapshot_word;
  logic              snapshot_ack;
  logic [31:0]       snapshot_rdata;
  logic              core_ready;
  logic              second_busy;
  logic              snapshot_valid;
  logic              cause_moved;
  logic              cause_missed;

  second_engine u_second_engine (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (test_enable),
    .second_tick     (second_tick),
    .host_clearing   (host_clearing),
    .snap_req        (snap_req),
    .snap_channel    (snap_channel),
    .snap_ack        (snap_ack),
    .snap_rdata      (snap_rdata),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .read_req        (snapshot_req),
    .read_slice      (snapshot_slice),
    .read_channel    (snapshot_channel),
    .read_word       (snapshot_word),
    .read_ack        (snapshot_ack),
    .read_data       (snapshot_rdata),
    .core_ready      (core_ready),
    .second_busy     (second_busy),
    .snapshot_valid  (snapshot_valid),
    .cause_moved     (cause_moved),
    .cause_missed    (cause_missed)
  );

  sram_snapshot u_snapshot0 (
    .clk        (core_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  sram_snapshot u_snapshot1 (
    .clk        (core_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  sram_snapshot u_snapshot2 (
    .clk        (core_clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  sram_snapshot u_snapshot3 (
    .clk        (core_clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  // cfg_clk to core_clk requests
  logic        request_toggle;
  logic        request_snapshot;
  logic [1:0]  request_slice;
  logic        request_write;
  logic [12:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        answer_error;

  core_bridge u_core_bridge (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_rst_n        (cfg_reset_n),
    .core_ready       (core_ready),
    .request_toggle   (request_toggle),
    .request_snapshot (request_snapshot),
    .request_slice    (request_slice),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .answer_toggle    (answer_toggle),
    .answer_rdata     (answer_rdata),
    .answer_error     (answer_error),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_wstrb       (host_wstrb),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .host_error       (host_error),
    .snapshot_req     (snapshot_req),
    .snapshot_slice   (snapshot_slice),
    .snapshot_channel (snapshot_channel),
    .snapshot_word    (snapshot_word),
    .snapshot_ack     (snapshot_ack),
    .snapshot_rdata   (snapshot_rdata)
  );

  // AXI4-Lite and block registers
  logic        access_start;
  logic        access_write;
  logic [18:2] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  axi_slave u_axi_slave (
    .clk            (cfg_clk),
    .rst_n          (cfg_reset_n),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  logic [13:0] irq_status;
  logic [13:0] irq_mask;
  logic [13:0] status_clear;
  logic        mask_write;
  logic [13:0] mask_value;
  logic        second_moved;

  register_file u_register_file (
    .clk              (cfg_clk),
    .rst_n            (cfg_reset_n),
    .core_rst_n       (core_reset_n),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .request_toggle   (request_toggle),
    .request_snapshot (request_snapshot),
    .request_slice    (request_slice),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .answer_toggle    (answer_toggle),
    .answer_rdata     (answer_rdata),
    .answer_error     (answer_error),
    .core_ready       (core_ready),
    .second_busy      (second_busy),
    .snapshot_valid   (snapshot_valid),
    .irq_status       (irq_status),
    .irq_mask         (irq_mask),
    .status_clear     (status_clear),
    .mask_write       (mask_write),
    .mask_value       (mask_value),
    .second_moved     (second_moved)
  );

  // interrupts
  irq_summary u_irq_summary (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_reset_n),
    .cause_pulse  ({cause_missed, cause_moved, alarm_dm, alarm_defect, alarm_drop}),
    .status_clear (status_clear),
    .mask_write   (mask_write),
    .mask_value   (mask_value),
    .irq_status   (irq_status),
    .irq_mask     (irq_mask),
    .irq          (irq),
    .second_moved (second_moved)
  );

  // through bus
  through_bus u_through_bus (
    .clk          (fabric_clk),
    .west_rst_n   (fabric_west_reset_n),
    .middle_rst_n (fabric_middle_reset_n),
    .east_rst_n   (fabric_east_reset_n),
    .bus_in       (through_in),
    .bus_out      (through_out)
  );

endmodule
