`timescale 1ns/1ps

// Four-state check of tcm_bank: no control output is X or Z after reset
module four_state_tb;

  localparam int FRAME_WORDS = 478;
  localparam int TIMEOUT_CFG_CYCLES = 2000;

  localparam logic [18:0] REG_ID         = 19'h00000;
  localparam logic [18:0] REG_STATUS     = 19'h00004;
  localparam logic [18:0] REG_IRQ_STATUS = 19'h00010;
  localparam logic [18:0] REG_IRQ_MASK   = 19'h00014;
  localparam logic [18:0] SLICE_BASE     = 19'h20000;
  localparam logic [18:0] SNAPSHOT_BASE  = 19'h40000;

  logic core_clk;
  logic cfg_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic fabric_rst_n;

  logic         tap_valid    [4];
  logic [7:0]   tap_channel  [4];
  logic [255:0] tap_data     [4];
  logic         tap_sof      [4];
  logic [4:0]   tap_sof_lane [4];

  logic [639:0] through_in;
  logic [639:0] through_out;

  logic [18:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [18:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;

  logic        irq;
  logic        second_tick;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic        scan_en;
  logic        test_mode;

  tcm_bank dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .tap0_valid    (tap_valid[0]),
    .tap0_channel  (tap_channel[0]),
    .tap0_data     (tap_data[0]),
    .tap0_sof      (tap_sof[0]),
    .tap0_sof_lane (tap_sof_lane[0]),
    .tap1_valid    (tap_valid[1]),
    .tap1_channel  (tap_channel[1]),
    .tap1_data     (tap_data[1]),
    .tap1_sof      (tap_sof[1]),
    .tap1_sof_lane (tap_sof_lane[1]),
    .tap2_valid    (tap_valid[2]),
    .tap2_channel  (tap_channel[2]),
    .tap2_data     (tap_data[2]),
    .tap2_sof      (tap_sof[2]),
    .tap2_sof_lane (tap_sof_lane[2]),
    .tap3_valid    (tap_valid[3]),
    .tap3_channel  (tap_channel[3]),
    .tap3_data     (tap_data[3]),
    .tap3_sof      (tap_sof[3]),
    .tap3_sof_lane (tap_sof_lane[3]),
    .through_in    (through_in),
    .through_out   (through_out),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .irq           (irq),
    .second_tick   (second_tick),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // clocks: cfg_clk rises with every other core_clk edge, fabric_clk has its own phase
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #0.5;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.5;
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.37;
    forever begin
      #0.5;
      fabric_clk = ~fabric_clk;
    end
  end

  int unsigned core_cycle;
  int unsigned cfg_cycle;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // Inputs change a quarter core period after an edge, never on one.
  task automatic core_step();
    @(posedge core_clk);
    #0.25;
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #0.25;
  endtask

  task automatic fabric_step();
    @(posedge fabric_clk);
    #0.25;
  endtask

  int errors;
  int unknown_samples;
  int checked_samples;

  task automatic fail(input string message);
    errors++;
    $display("FOUR-STATE FAIL %s (core cycle %0d, %0t)", message, core_cycle, $realtime);
  endtask

  // Each check starts from edge R0+2 of its domain's first release, where the
  // logic runs normally, and stays on through every later reset.
  int  cfg_high_edges;
  int  fabric_high_edges;
  wire cfg_checking = cfg_high_edges >= 3;
  wire fabric_checking = fabric_high_edges >= 3;

  always @(posedge cfg_clk)
    if (!cfg_checking)
      cfg_high_edges <= cfg_rst_n === 1'b1 ? cfg_high_edges + 1 : 0;

  always @(posedge fabric_clk)
    if (!fabric_checking)
      fabric_high_edges <= fabric_rst_n === 1'b1 ? fabric_high_edges + 1 : 0;

  task automatic check_known(input string name, input logic [639:0] value);
    checked_samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20)
        fail($sformatf("%s is unknown: %0h", name, value));
    end
  endtask

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      check_known("axi_awready", 640'(axi_awready));
      check_known("axi_wready", 640'(axi_wready));
      check_known("axi_bvalid", 640'(axi_bvalid));
      check_known("axi_bresp", 640'(axi_bresp));
      check_known("axi_arready", 640'(axi_arready));
      check_known("axi_rvalid", 640'(axi_rvalid));
      check_known("axi_rresp", 640'(axi_rresp));
      check_known("irq", 640'(irq));
      if (axi_rvalid === 1'b1)
        check_known("axi_rdata with axi_rvalid", 640'(axi_rdata));
    end
  end

  always @(negedge fabric_clk)
    if (fabric_checking)
      check_known("through_out", through_out);

  // AXI4-Lite master, one access at a time, responses taken at once
  task automatic count_wait(inout int unsigned cycles, input string what);
    cfg_step();
    cycles++;
    if (cycles > TIMEOUT_CFG_CYCLES) begin
      fail($sformatf("no %s within %0d cfg_clk cycles", what, TIMEOUT_CFG_CYCLES));
      $finish;
    end
  endtask

  task automatic axi_write_issue(input logic [18:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int unsigned cycles;
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= strobes;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    cycles = 0;
    cfg_step();
    while (axi_awready !== 1'b1)
      count_wait(cycles, "axi_awready");
    cfg_step();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
  endtask

  task automatic axi_write(input logic [18:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int unsigned cycles;
    axi_write_issue(address, data, strobes);
    cycles = 0;
    while (axi_bvalid !== 1'b1)
      count_wait(cycles, "axi_bvalid");
    response = axi_bresp;
    cfg_step();
  endtask

  task automatic axi_read_issue(input logic [18:0] address);
    int unsigned cycles;
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    cycles = 0;
    cfg_step();
    while (axi_arready !== 1'b1)
      count_wait(cycles, "axi_arready");
    cfg_step();
    axi_arvalid <= 1'b0;
  endtask

  task automatic axi_read(input logic [18:0] address, output logic [31:0] data, output logic [1:0] response);
    int unsigned cycles;
    axi_read_issue(address);
    cycles = 0;
    while (axi_rvalid !== 1'b1)
      count_wait(cycles, "axi_rvalid");
    data = axi_rdata;
    response = axi_rresp;
    cfg_step();
  endtask

  task automatic read(input logic [18:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
  endtask

  task automatic write(input logic [18:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic [1:0]  response;
    int unsigned polls;
    polls = 0;
    do begin
      axi_read(REG_STATUS, status, response);
      polls++;
      if (polls > 200) begin
        fail("STATUS.core_ready never rose");
        $finish;
      end
    end while (status[0] !== 1'b1);
  endtask

  task automatic wait_second_moved();
    logic [31:0] status;
    logic [1:0]  response;
    int unsigned polls;
    polls = 0;
    do begin
      axi_read(REG_STATUS, status, response);
      polls++;
      if (polls > 400) begin
        fail("the second was never moved");
        $finish;
      end
    end while (status[1] !== 1'b0);
  endtask

  // tap traffic: channels 5 and 10 alternate on every tap, one word a cycle

  function automatic logic [255:0] tap_word(input int tap, input int channel, input int index);
    logic [31:0] value;
    logic [255:0] word;
    for (int group = 0; group < 8; group++) begin
      value = 32'(tap * 256 + channel) * 32'h85EBCA77 + 32'(index * 8 + group) * 32'h9E3779B1;
      value = value ^ (value >> 15);
      value = value * 32'h2C1B3C6D;
      value = value ^ (value >> 12);
      word[32 * group +: 32] = value;
    end
    return word;
  endfunction

  task automatic drive_idle_taps();
    for (int tap = 0; tap < 4; tap++) begin
      tap_valid[tap] <= 1'b0;
      tap_channel[tap] <= '0;
      tap_data[tap] <= '0;
      tap_sof[tap] <= 1'b0;
      tap_sof_lane[tap] <= '0;
    end
  endtask

  task automatic run_traffic(input int words);
    int channel;
    int index;
    for (int word = 0; word < words; word++) begin
      core_step();
      channel = word % 2 == 0 ? 5 : 10;
      index = word / 2;
      for (int tap = 0; tap < 4; tap++) begin
        tap_valid[tap] <= 1'b1;
        tap_channel[tap] <= 8'(channel);
        tap_data[tap] <= tap_word(tap, channel, index);
        tap_sof[tap] <= index % FRAME_WORDS == 0;
        tap_sof_lane[tap] <= channel == 5 ? 5'd0 : 5'd7;
      end
    end
    core_step();
    drive_idle_taps();
  endtask

  // Resets are released a quarter period after the last edge that samples them
  // low, so each is low for exactly its minimum number of edges.
  task automatic core_reset_pulse();
    core_step();
    core_rst_n <= 1'b0;
    repeat (16) core_step();
    core_rst_n <= 1'b1;
  endtask

  task automatic cfg_reset_pulse();
    cfg_step();
    cfg_rst_n <= 1'b0;
    repeat (8) cfg_step();
    cfg_rst_n <= 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    fabric_step();
    fabric_rst_n <= 1'b0;
    repeat (4) fabric_step();
    fabric_rst_n <= 1'b1;
  endtask

  // through bus data, known from the start
  always @(posedge fabric_clk)
    through_in <= {20{$urandom}};

  task automatic slice_reads(input int slice, input int channel);
    logic [18:0] window;
    window = SLICE_BASE + 19'(slice) * 19'h8000;
    read(window + 19'h0000 + 19'(16 * channel + 12));
    read(window + 19'h1000 + 19'(16 * channel));
    read(window + 19'h1000 + 19'(16 * channel + 12));
    read(window + 19'h2000 + 19'(8 * channel));
    read(window + 19'h2000 + 19'(8 * channel + 4));
    read(window + 19'h2800 + 19'(8 * channel));
    read(window + 19'h2800 + 19'(8 * channel + 4));
    read(window + 19'h3000);
    for (int word = 0; word < 16; word += 5)
      read(window + 19'h4000 + 19'(64 * channel + 4 * word));
  endtask

  task automatic snapshot_reads(input int slice, input int channel);
    logic [18:0] entry;
    entry = SNAPSHOT_BASE + 19'(slice) * 19'h2000 + 19'(32 * channel);
    read(entry);
    read(entry + 19'd4);
    read(entry + 19'd28);
  endtask

  task automatic configure(input int channel);
    for (int slice = 0; slice < 4; slice++) begin
      write(SLICE_BASE + 19'(slice) * 19'h8000 + 19'(16 * channel), 32'h1D0F_C0DE ^ 32'(channel));
      write(SLICE_BASE + 19'(slice) * 19'h8000 + 19'(16 * channel + 12), 32'h3FFF_0000);
    end
  endtask

  logic [31:0] irq_status;
  logic [1:0]  response;

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    through_in = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    second_tick = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    for (int tap = 0; tap < 4; tap++) begin
      tap_valid[tap] = 1'b0;
      tap_channel[tap] = '0;
      tap_data[tap] = '0;
      tap_sof[tap] = 1'b0;
      tap_sof_lane[tap] = '0;
    end

    // power-up: every reset at its minimum length, together
    fork
      begin
        repeat (16) core_step();
        core_rst_n <= 1'b1;
      end
      begin
        repeat (8) cfg_step();
        cfg_rst_n <= 1'b1;
      end
      begin
        repeat (4) fabric_step();
        fabric_rst_n <= 1'b1;
      end
    join
    repeat (4) cfg_step();
    if (!cfg_checking || !fabric_checking)
      fail("checks not started after the resets");

    // registers while the walks run, then configuration
    read(REG_ID);
    read(REG_STATUS);
    read(SLICE_BASE + 19'h3000);
    wait_core_ready();
    write(REG_IRQ_MASK, 32'h3FFF);
    configure(5);
    configure(10);
    read(19'h00100);
    write(REG_ID, 32'd0);
    for (int slice = 0; slice < 4; slice++)
      snapshot_reads(slice, 5);

    // traffic through two frames, a second moved in the middle of it
    fork
      run_traffic(4 * FRAME_WORDS + 40);
      begin
        for (int slice = 0; slice < 4; slice++)
          slice_reads(slice, 5);
        core_step();
        second_tick <= 1'b1;
        core_step();
        second_tick <= 1'b0;
        wait_second_moved();
        axi_read(REG_IRQ_STATUS, irq_status, response);
        $display("four_state: IRQ_STATUS 0x%h, irq %b after the first second", irq_status, irq);
        write(REG_IRQ_STATUS, 32'h3FFF);
        for (int slice = 0; slice < 4; slice++)
          slice_reads(slice, 10);
      end
    join
    for (int slice = 0; slice < 4; slice++) begin
      snapshot_reads(slice, 5);
      snapshot_reads(slice, 10);
    end
    core_step();
    second_tick <= 1'b1;
    core_step();
    second_tick <= 1'b0;
    wait_second_moved();
    snapshot_reads(0, 5);

    // each reset alone, at its minimum length, in mid-traffic and mid-access
    fork
      run_traffic(3 * FRAME_WORDS);
      begin
        repeat (200) core_step();
        axi_read_issue(SLICE_BASE + 19'h4000 + 19'(64 * 5));
        core_reset_pulse();
        axi_read_issue(SLICE_BASE + 19'h2000 + 19'(8 * 5));
        wait_core_ready();
        configure(5);
        slice_reads(1, 5);

        axi_read_issue(SLICE_BASE + 19'h8000 + 19'h4000 + 19'(64 * 10));
        cfg_reset_pulse();
        read(REG_IRQ_MASK);
        write(REG_IRQ_MASK, 32'h3FFF);
        slice_reads(2, 10);

        fabric_reset_pulse();
        repeat (8) fabric_step();
        snapshot_reads(3, 10);
        read(REG_IRQ_STATUS);
      end
    join

    repeat (10) cfg_step();
    $display("four_state: %0d core_clk cycles, %0d output samples checked, %0d unknown", core_cycle,
             checked_samples, unknown_samples);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
