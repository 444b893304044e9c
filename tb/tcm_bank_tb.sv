`timescale 1ns/1ps

// Self-checking top-level testbench of tcm_bank.
module tcm_bank_tb;

  // vector memory sections, in 32-bit words
  localparam int PROG_BASE  = 'h00000;
  localparam int PHASE_BASE = 'h10000;
  localparam int CAL_BASE   = 'h11000;
  localparam int CHAN_BASE  = 'h14000;
  localparam int OH_BASE    = 'h15000;
  localparam int LIST_BASE  = 'h25000;
  localparam int VEC_WORDS  = 'h40000;

  localparam int FRAME_BYTES = 15296;
  localparam int ROW_BYTES   = 3824;
  localparam int FRAME_WORDS = 478;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [18:0] REG_ID           = 19'h00000;
  localparam logic [18:0] REG_STATUS       = 19'h00004;
  localparam logic [18:0] REG_IRQ_STATUS   = 19'h00010;
  localparam logic [18:0] REG_IRQ_MASK     = 19'h00014;
  localparam logic [18:0] REG_SECOND_COUNT = 19'h00018;
  localparam logic [31:0] BLOCK_ID         = 32'h54434D42;

  // Register accesses answer within 4 cfg_clk cycles.  Core-domain accesses
  // get 700 core_clk cycles for the core's answer plus 4 cfg_clk cycles for
  // the crossing and the response register.
  localparam int REG_LATENCY  = 4;
  localparam int CORE_LATENCY = 354;

  // clocks, resets and ports
  real period_ns;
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

  logic        second_tick;
  logic        irq;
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

  // bench state
  string       test_name;
  bit          keep_going;
  bit          trace_axi;
  int          errors;
  int unsigned core_cycle;
  int unsigned cfg_cycle;
  int unsigned fabric_cycle;
  int unsigned watchdog_limit;
  logic [31:0] vec [VEC_WORDS];

  bit          traffic_busy;
  bit          random_traffic;
  int unsigned random_channels;
  int unsigned random_sof_odds;
  int unsigned seg_base [64];
  int unsigned word_count [1024];
  int unsigned host_marker;
  longint      measured_words;
  longint      measured_cycles;
  realtime     window_start_ns;
  realtime     window_end_ns;
  bit          traffic_core_reset;
  bit          traffic_cfg_reset;
  bit          traffic_fabric_reset;
  bit          fabric_reset_request;

  bit          dm_offset_valid;
  logic [39:0] dm_offset;
  int unsigned accumulator [64][15];

  int unsigned cfg_reset_count;
  int unsigned last_handshake;
  int unsigned last_response;
  int unsigned walk_checks;
  int unsigned moved_entries [2];
  int unsigned timed_entries [2];
  int unsigned tick_cycle;
  int unsigned move_cycles;
  event        handshake_done;
  bit          write_outstanding;
  bit          read_outstanding;
  bit          response_stall;
  logic [3:0]  cfg_low_history;
  logic [5:0]  fabric_low_history;
  logic [639:0] through_history [4];
  bit          through_checking;
  longint unsigned through_checked;

  // reporting
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
    if (!keep_going)
      $finish;
  endtask

  // clocks
  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 1.0;
    return value;
  endfunction

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    period_ns = clock_period();
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // fabric_clk has the same period with a phase unrelated to the others
  initial begin
    real fabric_period;
    fabric_period = clock_period();
    fabric_clk = 1'b0;
    #(fabric_period * 0.37 + 0.001);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // The bench changes inputs a quarter period after an edge and samples
  // outputs an eighth of a period after it, so no bench action ever shares a
  // time step with a clock edge.
  task automatic core_step();
    @(posedge core_clk);
    #(period_ns * 0.25);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(period_ns * 0.25);
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  always @(posedge core_clk)
    if (core_cycle > watchdog_limit)
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));

  // stream words, built exactly as model/make_vectors.py builds them
  function automatic logic [31:0] payload32(input logic [31:0] key, input logic [31:0] group);
    logic [31:0] value;
    value = group * 32'h9E3779B1 + key * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  function automatic logic [7:0] overhead_byte(input int index);
    logic [31:0] packed_word;
    packed_word = vec[OH_BASE + index / 4];
    return packed_word[8 * (index % 4) +: 8];
  endfunction

  task automatic build_word(input int tap, input int channel, input int unsigned index,
                            output logic [255:0] data, output logic sof, output logic [4:0] lane);
    int     entry;
    int     frames;
    int     table_base;
    longint start;
    longint base;
    longint offset;
    longint distance;
    int     frame;
    int     position;
    int     column;
    bit     fast;
    logic [31:0] key;

    entry = CHAN_BASE + 4 * (tap * 256 + channel);
    lane = vec[entry][4:0];
    start = 32 * longint'(vec[entry + 1]) + longint'(vec[entry][4:0]);
    table_base = int'(vec[entry + 2]);
    frames = int'(vec[entry + 3]);
    if (frames == 0)
      fail($sformatf("calendar names channel %0d of tap %0d, which has no stream", channel, tap));
    key = 32'(tap * 256 + channel);
    base = 32 * longint'(index);
    for (int group = 0; group < 8; group++)
      data[32 * group +: 32] = payload32(key, 32'(base / 4 + group));

    fast = 1'b0;
    offset = base - start;
    if (offset >= 0) begin
      column = int'((offset % longint'(FRAME_BYTES)) % longint'(ROW_BYTES));
      fast = column >= 14 && column + 31 < ROW_BYTES;
    end
    if (!fast) begin
      for (int byte_lane = 0; byte_lane < 32; byte_lane++) begin
        distance = base + longint'(byte_lane) - start;
        if (distance >= 0) begin
          frame = int'(distance / longint'(FRAME_BYTES));
          position = int'(distance % longint'(FRAME_BYTES));
          column = position % ROW_BYTES;
          if (column < 14) begin
            if (frame >= frames)
              fail($sformatf("stream of channel %0d on tap %0d ran past its %0d frames", channel, tap, frames));
            data[8 * byte_lane +: 8] = overhead_byte(table_base + 56 * frame + 14 * (position / ROW_BYTES) + column);
          end
        end
      end
    end
    sof = index >= vec[entry + 1] && (index - vec[entry + 1]) % FRAME_WORDS == 0;
  endtask

  task automatic drive_idle_taps();
    for (int tap = 0; tap < 4; tap++) begin
      tap_valid[tap] <= 1'b0;
      tap_channel[tap] <= '0;
      tap_data[tap] <= '0;
      tap_sof[tap] <= 1'b0;
      tap_sof_lane[tap] <= '0;
    end
  endtask

  // traffic from the vector phases
  task automatic run_phases(input int first, input int count, input int segment);
    int unsigned cycles;
    logic [31:0] flags;
    int          calendar_base [4];
    int          calendar_length [4];
    int          position [4];
    int          slot;
    logic [255:0] data;
    logic        sof;
    logic [4:0]  lane;

    for (int phase = first; phase < first + count; phase++) begin
      cycles = vec[PHASE_BASE + 10 * phase];
      flags = vec[PHASE_BASE + 10 * phase + 1];
      for (int tap = 0; tap < 4; tap++) begin
        calendar_base[tap] = int'(vec[PHASE_BASE + 10 * phase + 2 + 2 * tap]);
        calendar_length[tap] = int'(vec[PHASE_BASE + 10 * phase + 3 + 2 * tap]);
        position[tap] = 0;
      end
      if (flags[15:8] != 0 && host_marker < int'(flags[15:8]))
        fail($sformatf("phase %0d needs host mark %0d but the host is at %0d", phase, flags[15:8], host_marker));
      for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
        core_step();
        if (phase == first && cycle == 0)
          seg_base[segment] = core_cycle;
        if (cycle == 0) begin
          second_tick <= flags[4];
          if (flags[1]) begin
            core_rst_n <= 1'b0;
            traffic_core_reset = 1'b1;
            dm_offset_valid = 1'b0;
          end else if (traffic_core_reset) begin
            core_rst_n <= 1'b1;
            traffic_core_reset = 1'b0;
          end
          if (flags[2]) begin
            cfg_rst_n <= 1'b0;
            traffic_cfg_reset = 1'b1;
          end else if (traffic_cfg_reset) begin
            cfg_rst_n <= 1'b1;
            traffic_cfg_reset = 1'b0;
          end
          if (flags[3]) begin
            fabric_reset_request = 1'b1;
            traffic_fabric_reset = 1'b1;
          end else if (traffic_fabric_reset) begin
            fabric_reset_request = 1'b0;
            traffic_fabric_reset = 1'b0;
          end
        end else if (cycle == 1) begin
          second_tick <= 1'b0;
        end
        for (int tap = 0; tap < 4; tap++) begin
          slot = calendar_length[tap] == 0 ? 'h100 : int'(vec[CAL_BASE + calendar_base[tap] + position[tap]]);
          if (calendar_length[tap] != 0)
            position[tap] = (position[tap] + 1) % calendar_length[tap];
          if (slot >= 'h100) begin
            tap_valid[tap] <= 1'b0;
            tap_channel[tap] <= '0;
            tap_data[tap] <= '0;
            tap_sof[tap] <= 1'b0;
            tap_sof_lane[tap] <= '0;
          end else begin
            build_word(tap, slot, word_count[tap * 256 + slot], data, sof, lane);
            word_count[tap * 256 + slot]++;
            tap_valid[tap] <= 1'b1;
            tap_channel[tap] <= 8'(slot);
            tap_data[tap] <= data;
            tap_sof[tap] <= sof;
            tap_sof_lane[tap] <= lane;
            if (flags[0])
              measured_words++;
          end
        end
        if (flags[0]) begin
          if (measured_cycles == 0)
            window_start_ns = $realtime;
          measured_cycles++;
          window_end_ns = $realtime + period_ns;
        end
      end
    end
    core_step();
    drive_idle_taps();
    second_tick <= 1'b0;
    if (traffic_core_reset)
      core_rst_n <= 1'b1;
    if (traffic_cfg_reset)
      cfg_rst_n <= 1'b1;
    if (traffic_fabric_reset)
      fabric_reset_request = 1'b0;
    traffic_core_reset = 1'b0;
    traffic_cfg_reset = 1'b0;
    traffic_fabric_reset = 1'b0;
    traffic_busy = 1'b0;
  endtask

  // random traffic for the hand-written runs: a few channels, rare frame starts
  always @(posedge core_clk) begin
    #(period_ns * 0.25);
    if (random_traffic) begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_valid[tap] <= $urandom_range(3) != 0;
        tap_channel[tap] <= 8'($urandom_range(random_channels - 1));
        for (int group = 0; group < 8; group++)
          tap_data[tap][32 * group +: 32] <= $urandom;
        tap_sof[tap] <= $urandom_range(random_sof_odds - 1) == 0;
        tap_sof_lane[tap] <= 5'($urandom);
      end
    end
  end

  // through bus: random words, and every output word checked against the
  // three stages, each reset three edges after its pin is sampled low (at
  // that edge in test mode)
  always @(posedge fabric_clk) begin
    logic         cleared;
    logic [5:0]   low;
    logic [639:0] history [3];
    #(period_ns * 0.125);
    low = {fabric_low_history[4:0], !fabric_rst_n};
    history[0] = through_in;
    history[1] = through_history[0];
    history[2] = through_history[1];
    if (through_checking && fabric_cycle > 8) begin
      // After edge m the output holds the word sampled at m-2, and the stages
      // acting at m, m-1 and m-2 are reset by the pin sampled three edges
      // earlier each.  In test mode the pin reaches them at the same edge.
      if (test_mode)
        cleared = low[0] | low[1] | low[2];
      else
        cleared = low[3] | low[4] | low[5];
      if (cleared) begin
        if (through_out !== '0)
          fail("through_out is not zero while the fabric_clk domain is in reset");
      end else if (through_out !== history[2]) begin
        fail($sformatf("through_out differs from through_in three fabric_clk edges before (low bits %h)",
                       through_out[63:0] ^ history[2][63:0]));
      end
      through_checked++;
    end
    fabric_low_history <= low;
    through_history[0] <= history[0];
    through_history[1] <= history[1];
    through_history[2] <= history[2];
    #(period_ns * 0.125);
    for (int group = 0; group < 20; group++)
      through_in[32 * group +: 32] = $urandom;
    fabric_rst_n = !fabric_reset_request;
  end

  // AXI responses only for accesses in flight, ready and valid low in reset
  always @(posedge cfg_clk) begin
    logic [3:0] low;
    #(period_ns * 0.125);
    low = {cfg_low_history[2:0], !cfg_rst_n};
    cfg_low_history <= low;
    if (trace_axi)
      $display("%0t cfg %0d: aw %b/%b w %b/%b b %b/%b %b ar %b/%b r %b/%b %b %h rst %b", $realtime, cfg_cycle,
               axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp,
               axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rresp, axi_rdata, cfg_rst_n);
    if (cfg_cycle > 4) begin
      if (axi_awready !== axi_wready)
        fail("axi_awready and axi_wready differ");
      if (axi_bvalid === 1'b1 && !write_outstanding)
        fail("axi_bvalid without a write in flight");
      if (axi_rvalid === 1'b1 && !read_outstanding)
        fail("axi_rvalid without a read in flight");
      if ((test_mode ? low[0] : low[2]) &&
          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
           axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 || irq !== 1'b0))
        fail("a ready, valid or irq output is high while the cfg_clk domain is in reset");
    end
  end

  // AXI master
  function automatic bit is_register(input logic [18:0] address);
    return address < 19'h00100;
  endfunction

  // an access is abandoned only by a cfg reset that began after it was issued
  function automatic bit cfg_reset_acting(input int unsigned epoch);
    return cfg_reset_count != epoch && cfg_low_history[1] === 1'b1;
  endfunction

  always @(negedge cfg_rst_n)
    cfg_reset_count++;

  // Each step of the master runs a quarter period after a cfg_clk edge and
  // sees the outputs left by that edge, so valid and ready both high now
  // means a transfer at the next edge.
  task automatic axi_write(input logic [18:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit abandoned);
    int unsigned handshake;
    int unsigned waited;
    int unsigned epoch;
    bit          seen;
    epoch = cfg_reset_count;
    abandoned = 1'b0;
    resp = 2'bxx;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1)) begin
      cfg_step();
      waited++;
      if (cfg_reset_acting(epoch)) begin
        abandoned = 1'b1;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
      if (waited > 2000) begin
        fail($sformatf("write to %h never accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    write_outstanding = 1'b1;
    cfg_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    handshake = cfg_cycle;
    last_handshake = core_cycle;
    -> handshake_done;
    seen = 1'b0;
    axi_bready = !response_stall || $urandom_range(1) == 0;
    forever begin
      if (axi_bvalid === 1'b1 && !seen) begin
        seen = 1'b1;
        last_response = core_cycle;
        if (cfg_cycle - handshake > (is_register(address) ? REG_LATENCY : CORE_LATENCY))
          fail($sformatf("write to %h answered %0d cfg_clk cycles after the handshake", address,
                         cfg_cycle - handshake));
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1)
        break;
      cfg_step();
      if (cfg_reset_acting(epoch)) begin
        abandoned = 1'b1;
        write_outstanding = 1'b0;
        axi_bready = 1'b0;
        return;
      end
      axi_bready = !response_stall || $urandom_range(1) == 0;
      if (cfg_cycle - handshake > 4 * CORE_LATENCY) begin
        fail($sformatf("no write response from %h", address));
        write_outstanding = 1'b0;
        return;
      end
    end
    resp = axi_bresp;
    cfg_step();
    write_outstanding = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [18:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit abandoned);
    int unsigned handshake;
    int unsigned waited;
    int unsigned epoch;
    bit          seen;
    epoch = cfg_reset_count;
    abandoned = 1'b0;
    data = 'x;
    resp = 2'bxx;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1) begin
      cfg_step();
      waited++;
      if (cfg_reset_acting(epoch)) begin
        abandoned = 1'b1;
        axi_arvalid = 1'b0;
        return;
      end
      if (waited > 2000) begin
        fail($sformatf("read of %h never accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    read_outstanding = 1'b1;
    cfg_step();
    axi_arvalid = 1'b0;
    handshake = cfg_cycle;
    last_handshake = core_cycle;
    -> handshake_done;
    seen = 1'b0;
    axi_rready = !response_stall || $urandom_range(1) == 0;
    forever begin
      if (axi_rvalid === 1'b1 && !seen) begin
        seen = 1'b1;
        last_response = core_cycle;
        if (cfg_cycle - handshake > (is_register(address) ? REG_LATENCY : CORE_LATENCY))
          fail($sformatf("read of %h answered %0d cfg_clk cycles after the handshake", address,
                         cfg_cycle - handshake));
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1)
        break;
      cfg_step();
      if (cfg_reset_acting(epoch)) begin
        abandoned = 1'b1;
        read_outstanding = 1'b0;
        axi_rready = 1'b0;
        return;
      end
      axi_rready = !response_stall || $urandom_range(1) == 0;
      if (cfg_cycle - handshake > 4 * CORE_LATENCY) begin
        fail($sformatf("no read response from %h", address));
        read_outstanding = 1'b0;
        return;
      end
    end
    data = axi_rdata;
    resp = axi_rresp;
    cfg_step();
    read_outstanding = 1'b0;
    axi_rready = 1'b0;
    if (resp === SLVERR && data !== '0)
      fail($sformatf("read of %h ended with SLVERR and data %h", address, data));
  endtask

  task automatic write_check(input logic [18:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected);
    logic [1:0] resp;
    bit abandoned;
    axi_write(address, data, strobe, resp, abandoned);
    if (abandoned)
      fail($sformatf("write to %h abandoned", address));
    else if (resp !== expected)
      fail($sformatf("write to %h: response %b, expected %b", address, resp, expected));
  endtask

  task automatic read_value(input logic [18:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit abandoned;
    axi_read(address, data, resp, abandoned);
    if (abandoned)
      fail($sformatf("read of %h abandoned", address));
    else if (resp !== OKAY)
      fail($sformatf("read of %h: response %b", address, resp));
  endtask

  task automatic read_check(input logic [18:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    bit abandoned;
    axi_read(address, data, resp, abandoned);
    if (abandoned)
      fail($sformatf("read of %h abandoned", address));
    else if (resp !== expected_resp)
      fail($sformatf("read of %h: response %b, expected %b", address, resp, expected_resp));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic poll(input logic [18:0] address, input logic [31:0] value, input logic [31:0] mask,
                      input int unsigned timeout);
    logic [31:0] data;
    int unsigned start;
    start = core_cycle;
    forever begin
      read_value(address, data);
      if ((data & mask) === (value & mask))
        break;
      if (core_cycle - start > timeout) begin
        fail($sformatf("%h stayed %h, waiting for %h under mask %h", address, data, value, mask));
        break;
      end
    end
  endtask

  task automatic core_cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
    #(period_ns * 0.25);
  endtask

  task automatic pulse_tick();
    core_step();
    second_tick = 1'b1;
    core_step();
    second_tick = 1'b0;
  endtask

  // the pin follows the request at the next fabric_clk edge and stays low
  // for exactly the given number of edges
  task automatic fabric_reset_pulse(input int edges);
    fabric_reset_request = 1'b1;
    @(negedge fabric_rst_n);
    repeat (edges) @(posedge fabric_clk);
    fabric_reset_request = 1'b0;
    @(posedge fabric_rst_n);
  endtask

  // DM words: time [62:23] is checked against the word's arrival plus one offset
  task automatic check_time(input logic [39:0] time_read, input int segment, input int unsigned relative,
                            input string what);
    logic [39:0] arrival;
    arrival = 40'(seg_base[segment]) + 40'(relative);
    if (!dm_offset_valid) begin
      dm_offset = time_read - arrival;
      dm_offset_valid = 1'b1;
    end else if (time_read !== arrival + dm_offset) begin
      fail($sformatf("%s: time %0d is %0d cycles from the model's", what, time_read,
                     $signed(time_read - arrival - dm_offset)));
    end
  endtask

  task automatic dm_check(input logic [18:0] address, input logic [63:0] expected, input bit stamped,
                          input int segment, input int unsigned relative);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] value;
    logic [63:0] mask;
    read_value(address, low);
    read_value(address + 19'd4, high);
    value = {high, low};
    mask = 64'hFFFF_FFFF_FFFF_FFFF;
    if (stamped)
      mask[62:23] = '0;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("DM half at %h: %h, expected %h", address, value, expected));
    else if (stamped)
      check_time(value[62:23], segment, relative, $sformatf("DM half at %h", address));
  endtask

  task automatic hold_check(input logic [18:0] address, input logic [31:0] expected, input bit stamped,
                            input int segment, input int unsigned relative);
    logic [31:0] high;
    logic [39:0] arrival;
    read_value(address, high);
    if (high[31] !== expected[31] || (!stamped && high !== expected))
      fail($sformatf("DM holding word at %h: %h, expected %h", address, high, expected));
    else if (stamped) begin
      arrival = 40'(seg_base[segment]) + 40'(relative);
      if (!dm_offset_valid)
        fail("DM holding word checked before any time was calibrated");
      else if (high[30:0] !== 31'((arrival + dm_offset) >> 9))
        fail($sformatf("DM holding word at %h: time bits %h, expected %h", address, high[30:0],
                       31'((arrival + dm_offset) >> 9)));
    end
  endtask

  task automatic read_entry(input logic [18:0] address, output logic [255:0] entry);
    logic [31:0] data;
    for (int word = 0; word < 8; word++) begin
      read_value(address + 19'(4 * word), data);
      entry[32 * word +: 32] = data;
    end
  endtask

  task automatic dm_loop(input logic [18:0] address, input int segment, input int first, input int count);
    int index;
    bit last;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] value;
    index = 0;
    last = 1'b0;
    while (!last) begin
      if (!traffic_busy) begin
        core_cycles(300);
        last = 1'b1;
      end
      read_value(address, low);
      read_value(address + 19'd4, high);
      value = {high, low};
      if (value[22]) begin
        if (index >= count) begin
          fail($sformatf("DM capture at %h found a toggle beyond the model's %0d", address, count));
        end else if (value[13:7] !== 7'(vec[LIST_BASE + first + 2 * index + 1]) ||
                     value[20:14] !== 7'(vec[LIST_BASE + first + 2 * index + 1]) || value[21] !== 1'b0) begin
          fail($sformatf("DM capture %0d at %h: %h, expected mask %h without overrun", index, address, value,
                         vec[LIST_BASE + first + 2 * index + 1]));
        end else begin
          check_time(value[62:23], segment, vec[LIST_BASE + first + 2 * index],
                     $sformatf("DM capture %0d at %h", index, address));
        end
        index++;
      end else if (value[21:7] !== '0) begin
        fail($sformatf("DM capture at %h without a time: %h", address, value));
      end
    end
    if (index != count)
      fail($sformatf("DM captures at %h found %0d toggles, the model %0d", address, index, count));
  endtask

  // program interpreter for the model-driven runs
  task automatic run_program();
    int          pc;
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [7:0]  code;
    logic [7:0]  arg1;
    logic [15:0] arg2;
    logic [255:0] entry;
    logic [31:0] value;
    bit          matched;
    pc = PROG_BASE;
    forever begin
      op = vec[pc];
      a = vec[pc + 1];
      b = vec[pc + 2];
      c = vec[pc + 3];
      d = vec[pc + 4];
      pc += 5;
      code = op[31:24];
      arg1 = op[23:16];
      arg2 = op[15:0];
      case (code)
        8'h01: write_check(19'(a), b, c[3:0], d[1:0]);
        8'h02: read_check(19'(a), b, c, d[1:0]);
        8'h03: begin
          traffic_busy = 1'b1;
          fork
            run_phases(int'(a), int'(b), int'(arg1));
          join_none
        end
        8'h04: wait (!traffic_busy);
        8'h05: core_cycles(a);
        8'h06: poll(19'(a), b, c, d);
        8'h07: dm_check(19'(a), {c, b}, arg2[0], int'(arg1), d);
        8'h08: hold_check(19'(a), c, arg2[0], int'(arg1), d);
        8'h09: begin
          pulse_tick();
          tick_cycle = core_cycle - 1;
        end
        8'h0A: host_marker = a;
        8'h0B: begin
          read_entry(19'(a), entry);
          for (int counter = 0; counter < 14; counter++)
            accumulator[b][counter] += 32'(entry[18 * counter +: 18]);
          accumulator[b][14] |= 32'(entry[254:252]);
        end
        8'h0C: begin
          if (accumulator[b][c] !== d)
            fail($sformatf("summed snapshots %0d, %s %0d: %0d, expected %0d", b,
                           c == 14 ? "flags" : "counter", c, accumulator[b][c], d));
        end
        8'h0D: begin
          read_entry(19'(a), entry);
          matched = 1'b0;
          for (int choice = 0; choice < 2; choice++) begin
            bit same;
            same = 1'b1;
            for (int word = 0; word < 8; word++)
              if (entry[32 * word +: 32] !== vec[LIST_BASE + (choice == 0 ? b : c) + word])
                same = 1'b0;
            if (same && !matched)
              moved_entries[choice]++;
            matched |= same;
          end
          if (!matched)
            fail($sformatf("snapshot entry at %h read during a move is neither the old nor the new one: %h",
                           a, entry));
        end
        8'h0E: begin
          case (arg1)
            8'd0: @(posedge core_rst_n);
            8'd1: @(posedge cfg_rst_n);
            default: @(posedge fabric_rst_n);
          endcase
        end
        8'h0F: break;
        8'h10: begin
          if (measured_cycles == 0)
            fail("no measured window");
          else begin
            $display("FIGURE tap_gbps %0d", longint'(real'(measured_words) * 256.0 / (real'(measured_cycles) * period_ns)));
            $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
            $display("FIGURE window_end_ns %0d", longint'(window_end_ns));
          end
          $display("measured %0d words in %0d cycles", measured_words, measured_cycles);
        end
        8'h11: begin
          repeat (3) cfg_step();
          if (irq !== a[0])
            fail($sformatf("irq is %b, expected %b", irq, a[0]));
        end
        8'h12: dm_loop(19'(a), int'(arg1), int'(b), int'(c));
        8'h13: watchdog_limit = core_cycle + a;
        8'h14: begin
          poll(REG_STATUS, 32'h2, 32'h2, 200);
          poll(REG_STATUS, 32'h0, 32'h2, 20000);
          move_cycles = core_cycle - tick_cycle;
          $display("one move took about %0d core cycles", move_cycles);
        end
        8'h15: begin
          // aim the word-0 read at the moment the engine should reach the channel
          longint target;
          target = longint'(tick_cycle) + longint'(move_cycles) * longint'(a[12:5]) / 256 + longint'($signed(d));
          while (longint'(core_cycle) < target)
            core_step();
          read_entry(19'(a), entry);
          matched = 1'b0;
          for (int choice = 0; choice < 2; choice++) begin
            bit same;
            same = 1'b1;
            for (int word = 0; word < 8; word++)
              if (entry[32 * word +: 32] !== vec[LIST_BASE + (choice == 0 ? b : c) + word])
                same = 1'b0;
            if (same && !matched)
              timed_entries[choice]++;
            matched |= same;
          end
          if (!matched)
            fail($sformatf("snapshot entry at %h read %0d cycles from the engine's move is neither the old nor the new one: %h",
                           a, $signed(d), entry));
        end
        8'h16: begin
          if (timed_entries[0] == 0 || timed_entries[1] == 0)
            fail($sformatf("reads aimed at the move found %0d old and %0d new entries, so the collision was not reached",
                           timed_entries[0], timed_entries[1]));
          else
            $display("reads aimed at the move: %0d old, %0d new entries", timed_entries[0], timed_entries[1]);
        end
        8'h17: begin
          for (int index = 0; index < int'(c); index++)
            read_check(19'(a + arg2 * index), vec[LIST_BASE + b + 2 * index], vec[LIST_BASE + b + 2 * index + 1],
                       OKAY);
        end
        default: begin
          fail($sformatf("unknown operation %h at word %0d", op, pc - 5));
          break;
        end
      endcase
    end
  endtask

  // hand-written runs
  // slice window and snapshot addresses
  function automatic logic [18:0] expected_address(input int slice, input int channel, input int word);
    return 19'(32'h20000 + 32'h8000 * slice + 16 * channel + 4 * word);
  endfunction

  function automatic logic [18:0] snapshot_address(input int slice, input int channel, input int word);
    return 19'(32'h40000 + 32'h2000 * slice + 32 * channel + 4 * word);
  endfunction

  task automatic wait_move_done(input int unsigned timeout);
    poll(REG_IRQ_STATUS, 32'h1000, 32'h1000, timeout);
    write_check(REG_IRQ_STATUS, 32'h1000, 4'hF, OKAY);
  endtask

  // A few random accesses to mapped addresses, so that a reset meets the
  // block in some state other than idle.
  task automatic random_accesses(input int count);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          abandoned;
    logic [18:0] address;
    for (int index = 0; index < count; index++) begin
      case ($urandom_range(3))
        0: address = REG_STATUS;
        1: address = 19'(32'h22000 + 32'h8000 * $urandom_range(3) + 4 * $urandom_range(511));
        2: address = snapshot_address($urandom_range(3), $urandom_range(255), $urandom_range(7));
        default: address = 19'(32'h24000 + 32'h8000 * $urandom_range(3) + 4 * $urandom_range(4095));
      endcase
      axi_read(address, data, resp, abandoned);
      if (!abandoned && resp !== OKAY)
        fail($sformatf("random read of %h: response %b", address, resp));
    end
  endtask

  task automatic run_through();
    watchdog_limit = 30000;
    read_check(REG_ID, BLOCK_ID, '1, OKAY);
    core_cycles(100);

    // fabric reset at its minimum length, at random moments, then a long one
    for (int trial = 0; trial < 12; trial++) begin
      repeat ($urandom_range(12, 60)) @(posedge fabric_clk);
      fabric_reset_pulse(trial == 11 ? 50 : 4);
    end
    repeat (40) @(posedge fabric_clk);

    // the other resets leave the through bus alone
    core_step();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_cycles(400);
    read_check(REG_ID, BLOCK_ID, '1, OKAY);

    // test mode: fabric resets of one to four edges act at once
    poll(REG_STATUS, 1, 1, 3000);
    core_step();
    test_mode = 1'b1;
    repeat (20) @(posedge fabric_clk);
    for (int trial = 0; trial < 12; trial++) begin
      repeat ($urandom_range(6, 30)) @(posedge fabric_clk);
      fabric_reset_pulse(trial % 4 + 1);
    end
    repeat (20) @(posedge fabric_clk);

    // test mode: a cfg reset drops irq at the first edge that samples it
    write_check(REG_IRQ_MASK, 32'h2000, 4'hF, OKAY);
    pulse_tick();
    core_cycles(4);
    pulse_tick();
    poll(REG_IRQ_STATUS, 32'h3000, 32'h3000, 20000);
    repeat (3) cfg_step();
    if (irq !== 1'b1)
      fail("irq low with a missed tick unmasked");
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(period_ns * 0.125);
    if (irq !== 1'b0)
      fail("irq still high after the first cfg_clk edge with cfg_rst_n low in test mode");
    repeat (8) cfg_step();
    cfg_rst_n = 1'b1;
    read_check(REG_IRQ_STATUS, '0, '1, OKAY);
    read_check(REG_IRQ_MASK, '0, '1, OKAY);
    read_check(REG_SECOND_COUNT, '0, '1, OKAY);
    core_step();
    test_mode = 1'b0;

    // back in functional mode, the synchronisers act again
    for (int trial = 0; trial < 3; trial++) begin
      repeat ($urandom_range(12, 40)) @(posedge fabric_clk);
      fabric_reset_pulse(4);
    end
    repeat (20) @(posedge fabric_clk);
    read_check(REG_ID, BLOCK_ID, '1, OKAY);
  endtask

  // crossing between cfg_clk and core_clk
  task automatic run_crossing();
    logic [31:0] data;
    logic [31:0] values [16];
    int unsigned pulse;
    int unsigned rise;
    int unsigned handshake;
    int unsigned response;
    logic [1:0]  resp;
    bit          abandoned;
    watchdog_limit = 150000;
    poll(REG_STATUS, 1, 1, 3000);

    // a missed tick on either core edge of a cfg_clk cycle reaches irq
    write_check(REG_IRQ_MASK, 32'h2000, 4'hF, OKAY);
    for (int offset = 0; offset < 4; offset++) begin
      write_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
      cfg_step();
      second_tick = 1'b1;
      core_step();
      second_tick = 1'b0;
      core_cycles(19 + offset);
      pulse = core_cycle;
      second_tick = 1'b1;
      core_step();
      second_tick = 1'b0;
      while (irq !== 1'b1 && core_cycle - pulse < 40)
        core_step();
      rise = core_cycle - pulse;
      // 8 core cycles to IRQ_STATUS, then the irq register on cfg_clk
      if (irq !== 1'b1 || rise > 11)
        fail($sformatf("missed tick on core edge %0d: irq after %0d core cycles", offset % 2, rise));
      read_check(REG_IRQ_STATUS, 32'h2000, 32'h2000, OKAY);
      wait_move_done(20000);
      read_check(REG_IRQ_STATUS, 32'h2000, 32'h3000, OKAY);
    end

    // a missed tick against a write of 1 to clear it: a pulse after the write
    // has answered must leave the bit set, one well before it must not
    for (int offset = -14; offset <= 8; offset++) begin
      write_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
      pulse_tick();
      core_cycles(20);
      fork
        begin
          if (offset < 0)
            core_cycles(-offset);
          axi_write(REG_IRQ_STATUS, 32'h2000, 4'hF, resp, abandoned);
          handshake = last_handshake;
          response = last_response;
        end
        begin
          if (offset > 0)
            core_cycles(offset);
          core_step();
          pulse = core_cycle;
          second_tick = 1'b1;
          core_step();
          second_tick = 1'b0;
        end
      join
      core_cycles(24);
      read_value(REG_IRQ_STATUS, data);
      // the pulse is sampled one edge after it is driven and reaches
      // IRQ_STATUS at most eight edges later
      if (pulse >= response && data[13] !== 1'b1)
        fail($sformatf("missed tick %0d cycles after the clear answered was lost", pulse - response));
      if (pulse + 10 <= handshake && data[13] !== 1'b0)
        fail($sformatf("missed tick %0d cycles before the clear survived it", handshake - pulse));
      wait_move_done(20000);
    end

    // a write and a read waiting in one cycle: the write goes first
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] mask;
      int unsigned write_handshake;
      int unsigned read_handshake;
      mask = 32'($urandom_range(16'h3FFF));
      fork
        begin
          axi_write(REG_IRQ_MASK, mask, 4'hF, resp, abandoned);
          write_handshake = last_handshake;
        end
        begin
          axi_read(REG_IRQ_MASK, data, resp, abandoned);
          read_handshake = last_handshake;
        end
      join
      if (data !== mask)
        fail($sformatf("read beside a write of IRQ_MASK returned %h, expected the written %h", data, mask));
      cfg_step();
    end

    // address before data: nothing is taken until both are valid
    for (int lead = 1; lead <= 3; lead++) begin
      axi_awaddr = REG_IRQ_MASK;
      axi_awvalid = 1'b1;
      repeat (lead) begin
        cfg_step();
        if (axi_awready !== 1'b0)
          fail("axi_awready raised before the write data was valid");
      end
      write_check(REG_IRQ_MASK, 32'h2000, 4'hF, OKAY);
    end
    read_check(REG_IRQ_MASK, 32'h2000, '1, OKAY);

    // answers from the core domain on either core edge, with events in the way
    random_channels = 8;
    random_sof_odds = 400;
    random_traffic = 1'b1;
    core_cycles(3000);
    for (int channel = 0; channel < 16; channel++) begin
      values[channel] = $urandom;
      write_check(expected_address(channel % 4, 200 + channel, channel % 3), values[channel], 4'hF, OKAY);
    end
    for (int trial = 0; trial < 64; trial++) begin
      int channel;
      channel = trial % 16;
      response_stall = trial >= 32;
      core_cycles($urandom_range(3));
      read_check(expected_address(channel % 4, 200 + channel, channel % 3), values[channel], '1, OKAY);
      read_check(expected_address(channel % 4, 200 + channel, 3 - channel % 3), '0, '1, OKAY);
      read_check(REG_ID, BLOCK_ID, '1, OKAY);
      if (trial % 8 == 0)
        read_check(snapshot_address(channel % 4, 200 + channel, 0), '0, '1, OKAY);
    end
    response_stall = 1'b0;
    write_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    pulse_tick();
    wait_move_done(20000);
    for (int trial = 0; trial < 32; trial++) begin
      core_cycles($urandom_range(3));
      read_check(snapshot_address(trial % 4, 200 + trial % 16, 0), '0, '1, OKAY);
      read_check(snapshot_address(trial % 4, 200 + trial % 16, 7), 32'h1000_0000, '1, OKAY);
    end
    random_traffic = 1'b0;
    drive_idle_taps();
    read_check(REG_SECOND_COUNT, 32'd4 + 32'd23 + 32'd1, '1, OKAY);
  endtask

  // resets at their minimum length against an access in flight
  // which: 0 core reset alone, 1 cfg reset alone, 2 all three together
  task automatic reset_trial(input int which, input bit is_write, input int unsigned delay);
    logic [18:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] seconds;
    logic [1:0]  resp;
    bit          abandoned;
    int unsigned fall;
    int unsigned release_cycle;
    int          slice;
    int          channel;

    // random start: traffic, maybe a move, the mask and one known entry
    slice = $urandom_range(3);
    channel = 16 + $urandom_range(200);
    address = expected_address(slice, channel, $urandom_range(3));
    old_value = $urandom;
    new_value = $urandom;
    // bits [127:126] of the entry read as zero
    if (address[3:2] == 2'd3) begin
      old_value[31:30] = 2'b00;
      new_value[31:30] = 2'b00;
    end
    mask = 32'($urandom_range(16'h3FFF));
    write_check(REG_IRQ_MASK, mask, 4'hF, OKAY);
    write_check(address, old_value, 4'hF, OKAY);
    if ($urandom_range(3) == 0) begin
      pulse_tick();
      wait_move_done(20000);
    end
    random_accesses(2);
    read_value(REG_SECOND_COUNT, seconds);

    fork
      begin
        if (is_write)
          axi_write(address, new_value, 4'hF, resp, abandoned);
        else
          axi_read(address, data, resp, abandoned);
      end
      begin
        @(handshake_done);
        if (delay != 0)
          core_cycles(delay);
        fall = core_cycle;
        if (which != 1)
          core_rst_n = 1'b0;
        if (which != 0)
          cfg_rst_n = 1'b0;
        if (which == 2)
          fork
            fabric_reset_pulse(4);
          join_none
        core_cycles(16);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        release_cycle = core_cycle;
      end
    join

    // the access was answered before the reset, ended with SLVERR, or was abandoned
    if (which == 0) begin
      if (abandoned)
        fail("core reset alone abandoned an AXI access");
      else if (resp === OKAY && !is_write && data !== old_value)
        fail($sformatf("read of %h across a core reset returned %h, expected %h", address, data, old_value));
      else if (resp !== OKAY && (resp !== SLVERR || last_response <= fall))
        fail($sformatf("access to %h across a core reset: response %b", address, resp));
    end else if (!abandoned) begin
      if (resp !== OKAY || (!is_write && data !== old_value))
        fail($sformatf("access to %h before a cfg reset: response %b, data %h", address, resp, data));
    end

    // an access in the first cycle after release, and during the clearing walk
    read_check(REG_ID, BLOCK_ID, '1, OKAY);
    if (which != 1) begin
      if (core_cycle - release_cycle < 150) begin
        walk_checks++;
        read_check(REG_STATUS, 32'h0, 32'h1, OKAY);
        read_check(address, '0, '1, SLVERR);
        read_check(snapshot_address(slice, channel, 0), '0, '1, SLVERR);
      end
      poll(REG_STATUS, 1, 1, 3000);
      read_check(REG_STATUS, 32'h1, '1, OKAY);
      read_check(address, '0, '1, OKAY);
      read_check(19'(32'h23000 + 32'h8000 * slice), '0, '1, OKAY);

      // snapshot entries cleared, valid bit included
      for (int other = 0; other < 4; other++) begin
        read_check(snapshot_address(other, channel, 0), '0, '1, OKAY);
        read_check(snapshot_address(other, channel, 7), '0, '1, OKAY);
      end
    end else begin
      read_value(address, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("entry %h after a cfg reset holds %h, neither %h nor %h", address, data, old_value,
                       new_value));
      if (!abandoned && is_write && data !== new_value)
        fail($sformatf("entry %h lost a write answered before the cfg reset", address));
    end
    if (which == 0) begin
      read_check(REG_IRQ_MASK, mask, '1, OKAY);
      read_check(REG_SECOND_COUNT, seconds, '1, OKAY);
    end else begin
      read_check(REG_IRQ_MASK, '0, '1, OKAY);
      read_check(REG_SECOND_COUNT, '0, '1, OKAY);
    end

    // nothing replays later
    if (which == 1) begin
      write_check(address, ~new_value, 4'hF, OKAY);
      core_cycles(300);
      read_check(address, ~new_value, address[3:2] == 2'd3 ? 32'h3FFF_FFFF : '1, OKAY);
    end else begin
      core_cycles(300);
      read_check(address, '0, '1, OKAY);
    end
  endtask

  task automatic run_reset_min();
    int unsigned length;
    watchdog_limit = 300000;
    random_channels = 8;
    random_sof_odds = 400;
    random_traffic = 1'b1;
    poll(REG_STATUS, 1, 1, 3000);

    // length of one slice access, handshake to response, in core cycles
    write_check(expected_address(1, 250, 0), 32'h1234_5678, 4'hF, OKAY);
    read_check(expected_address(1, 250, 0), 32'h1234_5678, '1, OKAY);
    length = last_response - last_handshake;
    $display("slice read: %0d core cycles from handshake to response", length);

    for (int delay = 0; delay <= int'(length) + 2; delay++) begin
      reset_trial(0, delay % 2 == 1, delay);
      reset_trial(1, delay % 2 == 0, delay);
    end
    for (int delay = 0; delay <= int'(length) + 2; delay += 3)
      reset_trial(2, delay % 2 == 0, delay);
    if (walk_checks == 0)
      fail("no core reset trial reached the clearing walk with the AXI port free");

    // fabric reset alone at its minimum length
    repeat (3) begin
      fabric_reset_pulse(4);
      repeat (20) @(posedge fabric_clk);
    end
    random_traffic = 1'b0;
    drive_idle_taps();
    read_check(REG_ID, BLOCK_ID, '1, OKAY);
  endtask

  // Short frames: each frame start comes 121 words after the last, so every
  // frame is cut just after its row 2 overhead. With start lane 6, row 2
  // starts at lane 22 of word 119 and runs into word 120.
  localparam int SHORT_LANE   = 6;
  localparam int SHORT_WORDS  = 121;
  localparam int SHORT_FRAMES = 12;

  // row 2 columns of TCM4 to TCM6, counted from 1
  localparam int TCM4_BIP   = 12;
  localparam int TCM4_THIRD = 13;
  localparam int TCM5_BIP   = 9;
  localparam int TCM5_THIRD = 10;
  localparam int TCM6_BIP   = 6;
  localparam int TCM6_THIRD = 7;

  // Filters of a level that keeps receiving STAT 001 with BDI 0 and no BIAE:
  // STAT last 1, repeat 2, accepted 1 and known, BDI repeat 4, BIAE repeat 2
  localparam logic [63:0] SETTLED_FILTERS = (64'd1 << 36) | (64'd2 << 39) | (64'd1 << 41) | (64'd1 << 44)
                                          | (64'd4 << 46) | (64'd2 << 51);

  logic [7:0] short_bip [4][SHORT_FRAMES + 1];
  logic [7:0] short_tcm4_bip [4];
  logic [7:0] short_tcm5_bip [4];
  logic [7:0] short_tcm6_bip [4];
  logic [7:0] short_tcm5_third [4];
  int         short_near5 [4];
  int         short_near6 [4];
  int         short_far5 [4];

  function automatic logic [18:0] level_address(input int slice, input int channel, input int macro, input int word);
    return 19'(32'h24000 + 32'h8000 * slice + 64 * channel + 16 * macro + 4 * word);
  endfunction

  function automatic logic [18:0] running_address(input int slice, input int channel, input int word);
    return 19'(32'h21000 + 32'h8000 * slice + 16 * channel + 4 * word);
  endfunction

  function automatic logic [18:0] defect_address(input int slice, input int channel, input int word);
    return 19'(32'h22000 + 32'h8000 * slice + 8 * channel + 4 * word);
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

  task automatic short_start(input int tap);
    for (int frame = 0; frame <= SHORT_FRAMES; frame++)
      short_bip[tap][frame] = '0;
    short_near5[tap] = 0;
    short_near6[tap] = 0;
    short_far5[tap] = 0;
  endtask

  // Overhead of one frame: from frame 3 on TCM4 gets the right BIP-8, TCM5 a
  // wrong one every frame and TCM6 a wrong one in odd frames. TCM5 gets a
  // random BEI of 0 to 9.
  task automatic short_overhead(input int tap, input int frame);
    logic [3:0] bei;
    if (frame >= 3) begin
      short_tcm4_bip[tap] = short_bip[tap][frame - 2];
      short_tcm5_bip[tap] = short_bip[tap][frame - 2] ^ 8'($urandom_range(1, 255));
      short_tcm6_bip[tap] = short_bip[tap][frame - 2] ^ (frame % 2 == 1 ? 8'($urandom_range(1, 255)) : 8'h00);
      short_near5[tap]++;
      if (frame % 2 == 1)
        short_near6[tap]++;
    end else begin
      short_tcm4_bip[tap] = 8'($urandom);
      short_tcm5_bip[tap] = 8'($urandom);
      short_tcm6_bip[tap] = 8'($urandom);
    end
    bei = 4'($urandom_range(9));
    if (bei >= 1 && bei <= 8)
      short_far5[tap]++;
    short_tcm5_third[tap] = {bei, 4'b0001};
  endtask

  // One word of a short frame on a tap. Bytes beyond the overhead are random
  // and go into the BIP-8 of their frame. The lanes below the start lane of a
  // frame start word close the frame before.
  task automatic short_word(input int tap, input int channel, input int frame, input int word);
    logic [255:0] data;
    logic [7:0]   value;
    int           position;
    int           row;
    int           column;
    for (int lane = 0; lane < 32; lane++) begin
      value = 8'($urandom);
      position = 32 * word + lane - SHORT_LANE;
      if (position < 0) begin
        if (frame > 1)
          short_bip[tap][frame - 1] ^= value;
      end else begin
        row = position / ROW_BYTES;
        column = position % ROW_BYTES + 1;
        if (column > 14) begin
          short_bip[tap][frame] ^= value;
        end else if (row == 1) begin
          case (column)
            TCM4_BIP: value = short_tcm4_bip[tap];
            TCM4_THIRD: value = 8'h01;
            TCM5_BIP: value = short_tcm5_bip[tap];
            TCM5_THIRD: value = short_tcm5_third[tap];
            TCM6_BIP: value = short_tcm6_bip[tap];
            TCM6_THIRD: value = 8'h01;
            default: value = 8'h00;
          endcase
        end else begin
          value = 8'h00;
        end
      end
      data[8 * lane +: 8] = value;
    end
    tap_valid[tap] <= 1'b1;
    tap_channel[tap] <= 8'(channel);
    tap_data[tap] <= data;
    tap_sof[tap] <= word == 0;
    tap_sof_lane[tap] <= 5'(SHORT_LANE);
  endtask

  // TCM4 to TCM6 monitored, dTIM off
  task automatic short_monitor(input int slice, input int channel);
    write_check(expected_address(slice, channel, 3), 32'h0070_0000, 4'b0100, OKAY);
    read_check(expected_address(slice, channel, 3), 32'h0070_0000, '1, OKAY);
  endtask

  // level state of TCM4 to TCM6 and the DM half, which only the PM&TCM byte
  // has touched (primed, no toggle)
  task automatic short_check(input int slice, input int channel, input int near5, input int far5, input int near6);
    logic [63:0] tcm4;
    logic [63:0] tcm5;
    logic [63:0] tcm6;
    int          errors_before;
    errors_before = errors;
    tcm4 = SETTLED_FILTERS;
    tcm5 = SETTLED_FILTERS | 64'(near5) | (64'(far5) << 18);
    tcm6 = SETTLED_FILTERS | 64'(near6);
    read_check(level_address(slice, channel, 2, 0), tcm4[31:0], '1, OKAY);
    read_check(level_address(slice, channel, 2, 1), tcm4[63:32], '1, OKAY);
    read_check(level_address(slice, channel, 2, 2), tcm5[31:0], '1, OKAY);
    read_check(level_address(slice, channel, 2, 3), tcm5[63:32], '1, OKAY);
    read_check(level_address(slice, channel, 3, 0), tcm6[31:0], '1, OKAY);
    read_check(level_address(slice, channel, 3, 1), tcm6[63:32], '1, OKAY);
    read_check(level_address(slice, channel, 3, 2), '0, '1, OKAY);
    read_check(level_address(slice, channel, 3, 3), 32'h8000_0000, '1, OKAY);
    if (errors != errors_before)
      $display("slice %0d channel %0d: expected near-end TCM5 %0d, TCM6 %0d, far-end TCM5 %0d", slice, channel,
               near5, near6, far5);
  endtask

  // One channel on every tap, in short frames that realign the channel at
  // each frame start and never reach row 3
  task automatic run_short_frames();
    int           channel [4];
    logic [255:0] entry;
    logic [255:0] expected_entry;
    logic [15:0]  signature;
    watchdog_limit = 40000;
    poll(REG_STATUS, 1, 1, 3000);

    for (int tap = 0; tap < 4; tap++) begin
      channel[tap] = 64 * tap + $urandom_range(63);
      short_start(tap);
      short_monitor(tap, channel[tap]);
    end

    for (int frame = 1; frame <= SHORT_FRAMES; frame++) begin
      for (int tap = 0; tap < 4; tap++)
        short_overhead(tap, frame);
      for (int word = 0; word < SHORT_WORDS; word++) begin
        core_step();
        for (int tap = 0; tap < 4; tap++)
          short_word(tap, channel[tap], frame, word);
      end
      if (frame == 5) begin
        core_step();
        drive_idle_taps();
        core_cycles(20);
        for (int slice = 0; slice < 4; slice++)
          short_check(slice, channel[slice], short_near5[slice], short_far5[slice], short_near6[slice]);
      end
    end
    core_step();
    drive_idle_taps();
    core_cycles(20);
    for (int slice = 0; slice < 4; slice++) begin
      short_check(slice, channel[slice], short_near5[slice], short_far5[slice], short_near6[slice]);
      $display("slice %0d channel %0d: %0d short frames, near-end TCM5 %0d, TCM6 %0d, far-end TCM5 %0d", slice,
               channel[slice], SHORT_FRAMES, short_near5[slice], short_near6[slice], short_far5[slice]);
    end

    // TTI bytes and MFAS are zero, so every frame restarts the signatures
    signature = crc16_byte(16'hFFFF, 8'h00);
    for (int slice = 0; slice < 4; slice++) begin
      read_check(running_address(slice, channel[slice], 2), {signature, signature}, '1, OKAY);
      read_check(running_address(slice, channel[slice], 3), {16'h0000, signature}, '1, OKAY);
      read_check(defect_address(slice, channel[slice], 1), '0, '1, OKAY);
    end

    // one second moves the counts, and only the filters stay
    write_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    pulse_tick();
    wait_move_done(20000);
    for (int slice = 0; slice < 4; slice++) begin
      read_entry(snapshot_address(slice, channel[slice], 0), entry);
      expected_entry = '0;
      expected_entry[36 * 5 +: 18] = 18'(short_near5[slice]);
      expected_entry[36 * 5 + 18 +: 18] = 18'(short_far5[slice]);
      expected_entry[36 * 6 +: 18] = 18'(short_near6[slice]);
      expected_entry[252] = 1'b1;
      if (entry !== expected_entry)
        fail($sformatf("snapshot of slice %0d channel %0d: %h, expected %h", slice, channel[slice], entry,
                       expected_entry));
      short_check(slice, channel[slice], 0, 0, 0);
    end
  endtask

  // One frame per channel from start lane 0, which puts row 2 at lane 16 of
  // word 119 and TCM4's third byte at lane 28. Only that byte is set: BEI 1
  // and STAT 001.
  localparam int BURST_BASE     = 128;
  localparam int BURST_CHANNELS = 64;
  localparam int BURST_WORDS    = 120;

  task automatic burst_word(input int channel, input int word);
    logic [255:0] data;
    data = '0;
    if (word == BURST_WORDS - 1)
      data[8 * 28 +: 8] = 8'h11;
    tap_valid[0] <= 1'b1;
    tap_channel[0] <= 8'(channel);
    tap_data[0] <= data;
    tap_sof[0] <= word == 0;
    tap_sof_lane[0] <= 5'd0;
  endtask

  // Test mode with scan_en low: the reset pins act at the first edge that
  // samples them and every clock gate is open.
  task automatic run_test_mode();
    logic [31:0] values [8];
    int          channel;
    int          seen;
    int          lost;
    string       mode_name;
    logic [31:0] data;
    watchdog_limit = 60000;
    poll(REG_STATUS, 1, 1, 3000);

    // A core reset of one edge during traffic, with the cfg_clk domain held
    // in reset so that no request can cross. The pulse sweeps over the
    // cycles in which the two words with the row 2 overhead are inside the
    // block, and every walk must leave the expected words of channels 0 to 7
    // zero.
    for (int offset = 0; offset < 8; offset++) begin
      for (int index = 0; index < 8; index++) begin
        values[index] = $urandom | 32'h1;
        write_check(expected_address(0, index, 0), values[index], 4'hF, OKAY);
      end
      read_check(expected_address(0, 3, 0), values[3], '1, OKAY);
      channel = 16 + $urandom_range(200);
      short_start(0);
      short_overhead(0, 1);
      core_step();
      test_mode = 1'b1;
      cfg_rst_n = 1'b0;
      for (int step = 0; step < SHORT_WORDS + 16; step++) begin
        core_step();
        if (step < SHORT_WORDS)
          short_word(0, channel, 1, step);
        else
          drive_idle_taps();
        core_rst_n = step != SHORT_WORDS - 2 + offset;
      end
      test_mode = 1'b0;
      repeat (8) cfg_step();
      cfg_rst_n = 1'b1;
      poll(REG_STATUS, 1, 1, 3000);
      for (int index = 0; index < 8; index++)
        read_check(expected_address(0, index, 0), '0, '1, OKAY);
    end

    // Queue entries are clock-gated flop banks, so in test mode they load on
    // every edge and an event is overwritten before the level engine takes
    // it. A channel that gets far-end errors in test mode must therefore not
    // show all of them, while the same traffic in functional mode counts each.
    channel = 16 + $urandom_range(200);
    for (int mode = 0; mode < 2; mode++) begin
      short_start(0);
      short_monitor(0, channel);
      core_step();
      test_mode = mode == 1;
      mode_name = mode == 1 ? "test" : "functional";
      for (int frame = 1; frame <= 6; frame++) begin
        short_overhead(0, frame);
        for (int word = 0; word < SHORT_WORDS; word++) begin
          core_step();
          short_word(0, channel, frame, word);
        end
      end
      core_step();
      drive_idle_taps();
      core_cycles(20);
      test_mode = 1'b0;
      read_value(level_address(0, channel, 2, 2), data);
      seen = int'(data[31:18]);
      read_value(level_address(0, channel, 2, 3), data);
      seen += int'(data[3:0]) << 14;
      if (mode == 0 && seen != short_far5[0])
        fail($sformatf("functional mode: far-end TCM5 count %0d, expected %0d", seen, short_far5[0]));
      if (mode == 1 && seen == short_far5[0])
        fail($sformatf("test mode: all %0d far-end errors counted as in functional mode, so the gates stayed shut",
                       seen));
      $display("far-end TCM5 count in %s mode: %0d of %0d", mode_name, seen, short_far5[0]);

      // a functional core reset puts every slice back in order
      core_step();
      core_rst_n = 1'b0;
      core_cycles(16);
      core_rst_n = 1'b1;
      poll(REG_STATUS, 1, 1, 3000);
      read_check(level_address(0, channel, 2, 2), '0, '1, OKAY);
    end

    // A full queue under two test-mode edges. While the engine is busy it
    // takes on every other edge, so one of the two edges has no take. At that
    // edge every queue entry loads the one above it, which moves each waiting
    // event one entry down and overwrites the oldest. The row 2 words of all
    // channels come back to back and fill the queue with over 30 events, and
    // the gates open after the last of them has entered. Every event must
    // then be counted at most once, and at most two lost: the oldest waiting
    // one and the one the engine was evaluating.
    for (int index = 0; index < BURST_CHANNELS; index++)
      write_check(expected_address(0, BURST_BASE + index, 3), 32'h0010_0000, 4'b0100, OKAY);
    for (int word = 0; word < BURST_WORDS; word++) begin
      for (int index = 0; index < BURST_CHANNELS; index++) begin
        core_step();
        burst_word(BURST_BASE + index, word);
      end
    end
    core_step();
    drive_idle_taps();
    core_cycles(8);
    test_mode = 1'b1;
    core_cycles(2);
    test_mode = 1'b0;
    core_cycles(200);

    lost = 0;
    for (int index = 0; index < BURST_CHANNELS; index++) begin
      read_value(level_address(0, BURST_BASE + index, 2, 0), data);
      seen = int'(data[31:18]);
      if (seen > 1)
        fail($sformatf("channel %0d: far-end TCM4 count %0d after one error, so an event was repeated",
                       BURST_BASE + index, seen));
      if (seen == 0)
        lost++;
    end
    if (lost == 0)
      fail("no event lost at two test-mode edges with a full queue, so the gates stayed shut");
    if (lost > 2)
      fail($sformatf("%0d events lost at two test-mode edges, at most two expected", lost));
    $display("two test-mode edges with a full queue: %0d of %0d events lost", lost, BURST_CHANNELS);
  endtask

  // reset of every domain at the start of a run
  task automatic initial_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fabric_reset_request = 1'b1;
    core_cycles(24);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fabric_reset_request = 1'b0;
    core_cycles(4);
  endtask

  initial begin
    string path;
    errors = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    fabric_cycle = 0;
    watchdog_limit = 400000;
    traffic_busy = 1'b0;
    random_traffic = 1'b0;
    random_channels = 8;
    random_sof_odds = 3000;
    host_marker = 0;
    measured_words = 0;
    measured_cycles = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    traffic_core_reset = 1'b0;
    traffic_cfg_reset = 1'b0;
    traffic_fabric_reset = 1'b0;
    fabric_reset_request = 1'b1;
    dm_offset_valid = 1'b0;
    dm_offset = '0;
    cfg_reset_count = 0;
    last_handshake = 0;
    last_response = 0;
    walk_checks = 0;
    moved_entries[0] = 0;
    moved_entries[1] = 0;
    timed_entries[0] = 0;
    timed_entries[1] = 0;
    tick_cycle = 0;
    move_cycles = 0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    response_stall = 1'b0;
    cfg_low_history = '1;
    fabric_low_history = '1;
    through_checking = 1'b1;
    through_checked = 0;
    for (int index = 0; index < 4; index++)
      through_history[index] = '0;
    for (int index = 0; index < 1024; index++)
      word_count[index] = 0;
    for (int index = 0; index < 64; index++) begin
      seg_base[index] = 0;
      for (int counter = 0; counter < 15; counter++)
        accumulator[index][counter] = 0;
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    second_tick = 1'b0;
    through_in = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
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
    keep_going = $test$plusargs("keep_going");
    trace_axi = $test$plusargs("trace_axi");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    initial_reset();
    case (test_name)
      "workload", "reset_alone", "envelope", "levels", "snapshot": begin
        path = {"tests/cases/", test_name, ".hex"};
        for (int index = 0; index < VEC_WORDS; index++)
          vec[index] = '0;
        $readmemh(path, vec);
        if (vec[PROG_BASE] === '0 || vec[PROG_BASE] === 'x)
          fail({"no program in ", path});
        run_program();
      end
      "reset_min": run_reset_min();
      "crossing": run_crossing();
      "through": run_through();
      "short_frames": run_short_frames();
      "test_mode": run_test_mode();
      default: fail("unknown test");
    endcase

    if (moved_entries[0] + moved_entries[1] != 0)
      $display("entries read during a move: %0d old, %0d new", moved_entries[0], moved_entries[1]);
    if (through_checked == 0)
      fail("the through bus was never checked");
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("run %s: %0d core cycles, %0d through-bus words checked", test_name, core_cycle, through_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
