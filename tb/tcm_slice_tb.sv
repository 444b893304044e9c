`timescale 1ns/1ps

// Self-checking bench of one tcm_slice at its own pins
module tcm_slice_tb;

  localparam int ROW_BYTES    = 3824;
  localparam int RESET_CYCLES = 16;
  localparam int WALK_CYCLES  = 256;

  // Early frame starts: every frame is cut after the first columns of row 2, so
  // each frame start realigns the channel. With lane 6 the row 2 overhead starts
  // at lane 22 of word 119 and runs into word 120.
  localparam int SHORT_LANE   = 6;
  localparam int SHORT_WORDS  = 121;
  localparam int SHORT_FRAMES = 1100;

  // Row 2 columns of TCM4 to TCM6, counted from 1
  localparam int TCM4_BIP   = 12;
  localparam int TCM4_THIRD = 13;
  localparam int TCM5_BIP   = 9;
  localparam int TCM5_THIRD = 10;
  localparam int TCM6_BIP   = 6;
  localparam int TCM6_THIRD = 7;

  // Settled filters of a level that keeps receiving STAT 001 with BDI 0 and no
  // BIAE: STAT last 1, repeat 2, accepted 1 and known; BDI repeat 4; BIAE repeat 2
  localparam logic [63:0] SETTLED_FILTERS = (64'd1 << 36) | (64'd2 << 39) | (64'd1 << 41) | (64'd1 << 44)
                                          | (64'd4 << 46) | (64'd2 << 51);

  real period_ns;
  logic core_clk;
  logic core_rst_n;

  logic         tap_valid;
  logic [7:0]   tap_channel;
  logic [255:0] tap_data;
  logic         tap_sof;
  logic [4:0]   tap_sof_lane;

  logic         host_req;
  logic         host_write;
  logic [12:0]  host_addr;
  logic [31:0]  host_wdata;
  logic [3:0]   host_wstrb;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic         host_error;
  logic         host_clearing;

  logic         snap_req;
  logic [7:0]   snap_channel;
  logic         snap_ack;
  logic [255:0] snap_rdata;

  logic         alarm_drop;
  logic         alarm_defect;
  logic         alarm_dm;

  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en;
  logic         test_mode;

  tcm_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tap_valid     (tap_valid),
    .tap_channel   (tap_channel),
    .tap_data      (tap_data),
    .tap_sof       (tap_sof),
    .tap_sof_lane  (tap_sof_lane),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_wstrb    (host_wstrb),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .host_error    (host_error),
    .host_clearing (host_clearing),
    .snap_req      (snap_req),
    .snap_channel  (snap_channel),
    .snap_ack      (snap_ack),
    .snap_rdata    (snap_rdata),
    .alarm_drop    (alarm_drop),
    .alarm_defect  (alarm_defect),
    .alarm_dm      (alarm_dm),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  string       test_name;
  int          errors;
  int unsigned core_cycle;
  int unsigned watchdog_limit;
  bit          checking;
  bit          host_waiting;
  bit          snap_waiting;
  bit          host_acked;
  bit          snap_acked;
  bit          alarms_allowed;
  bit          random_traffic;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The bench drives and reads a quarter period after a rising edge and the
  // monitor reads an eighth after it, so neither shares a time step with an edge.
  task automatic core_step();
    @(posedge core_clk);
    #(period_ns * 0.25);
  endtask

  task automatic core_cycles(input int unsigned count);
    repeat (count) core_step();
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));
      $finish;
    end
  end

  // answers and alarms
  always @(posedge core_clk) begin
    #(period_ns * 0.125);
    if (checking) begin
      if (host_ack) begin
        if (!host_waiting)
          fail("host_ack without a request that the slice should serve");
        host_acked = 1'b1;
      end
      if (snap_ack) begin
        if (!snap_waiting)
          fail("snap_ack without a request that the slice should serve");
        snap_acked = 1'b1;
      end
      if (!alarms_allowed && (alarm_drop || alarm_defect || alarm_dm))
        fail($sformatf("alarm pulse where none is due: drop %b defect %b dm %b", alarm_drop, alarm_defect, alarm_dm));
    end
  end

  // random taps for the reset trials
  always @(posedge core_clk) begin
    #(period_ns * 0.25);
    if (random_traffic) begin
      tap_valid <= $urandom_range(3) != 0;
      tap_channel <= 8'($urandom_range(15));
      for (int group = 0; group < 8; group++)
        tap_data[32 * group +: 32] <= $urandom;
      tap_sof <= $urandom_range(200) == 0;
      tap_sof_lane <= 5'($urandom);
    end
  end

  task automatic stop_traffic();
    random_traffic = 1'b0;
    core_step();
    idle_taps();
  endtask

  task automatic idle_taps();
    tap_valid = 1'b0;
    tap_channel = '0;
    tap_data = '0;
    tap_sof = 1'b0;
    tap_sof_lane = '0;
  endtask

  // Host port: a one-cycle request, after which the request fields are changed
  // to random values, since the slice must have taken them with the request.
  task automatic host_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int unsigned waited;
    string       kind;
    kind = write ? "write" : "read";
    if (host_clearing !== 1'b0)
      fail($sformatf("host access to %h issued while host_clearing is %b", address, host_clearing));
    host_req = 1'b1;
    host_write = write;
    host_addr = address;
    host_wdata = data;
    host_wstrb = strobe;
    host_waiting = 1'b1;
    host_acked = 1'b0;
    core_step();
    host_req = 1'b0;
    host_write = 1'($urandom);
    host_addr = 13'($urandom);
    host_wdata = $urandom;
    host_wstrb = 4'($urandom);
    waited = 0;
    while (!host_acked) begin
      core_step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no host_ack for the %s of %h", kind, address));
        break;
      end
    end
    read_data = host_rdata;
    error = host_error;
    host_waiting = 1'b0;
  endtask

  task automatic host_read_check(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input logic expected_error);
    logic [31:0] data;
    logic        error;
    host_access(1'b0, address, '0, '0, data, error);
    if (error !== expected_error)
      fail($sformatf("host read of %h: error %b, expected %b", address, error, expected_error));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("host read of %h: %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic host_write_check(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input logic expected_error);
    logic [31:0] read_data;
    logic        error;
    host_access(1'b1, address, data, strobe, read_data, error);
    if (error !== expected_error)
      fail($sformatf("host write of %h: error %b, expected %b", address, error, expected_error));
  endtask

  task automatic snapshot_take(input logic [7:0] channel, output logic [255:0] entry);
    int unsigned waited;
    if (host_clearing !== 1'b0)
      fail($sformatf("snapshot of channel %0d issued while host_clearing is %b", channel, host_clearing));
    snap_req = 1'b1;
    snap_channel = channel;
    snap_waiting = 1'b1;
    snap_acked = 1'b0;
    core_step();
    snap_req = 1'b0;
    snap_channel = 8'($urandom);
    waited = 0;
    while (!snap_acked) begin
      core_step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no snap_ack for channel %0d", channel));
        break;
      end
    end
    entry = snap_rdata;
    snap_waiting = 1'b0;
  endtask

  // window word addresses
  function automatic logic [12:0] expected_word(input int channel, input int word);
    return 13'(4 * channel + word);
  endfunction

  function automatic logic [12:0] running_word(input int channel, input int word);
    return 13'('h400 + 4 * channel + word);
  endfunction

  function automatic logic [12:0] defect_word(input int channel, input int word);
    return 13'('h800 + 2 * channel + word);
  endfunction

  function automatic logic [12:0] level_word(input int channel, input int macro, input int word);
    return 13'('h1000 + 16 * channel + 4 * macro + word);
  endfunction

  localparam logic [12:0] DROP_WORD     = 13'h0C00;
  localparam logic [12:0] UNMAPPED_WORD = 13'h0E00;

  // requests that must go unanswered
  task automatic ignored_request(input int index);
    host_req = 1'b0;
    snap_req = 1'b0;
    if (host_clearing !== 1'b1)
      return;
    case (index % 8)
      0: host_addr = DROP_WORD;
      1: host_addr = UNMAPPED_WORD;
      2: host_addr = expected_word($urandom_range(255), $urandom_range(3));
      3: host_addr = level_word($urandom_range(255), $urandom_range(3), $urandom_range(3));
      4: host_addr = 13'('hA00 + 2 * $urandom_range(255) + 1);
      5: host_addr = defect_word($urandom_range(255), $urandom_range(1));
      6: host_addr = running_word($urandom_range(255), $urandom_range(3));
      default: host_addr = expected_word($urandom_range(255), $urandom_range(3));
    endcase
    host_write = index % 8 == 7;
    host_wdata = $urandom;
    host_wstrb = 4'hF;
    host_req = index % 2 == 0;
    snap_channel = 8'($urandom);
    snap_req = index % 2 == 1;
  endtask

  // Reset at its minimum length, with a host or snapshot request in every cycle
  // of it and of the walk. Returns in the first cycle with host_clearing low.
  task automatic reset_with_requests();
    int unsigned walk;
    core_rst_n = 1'b0;
    for (int index = 0; index < RESET_CYCLES; index++) begin
      core_step();
      if (host_clearing !== 1'b1)
        fail("host_clearing low during reset");
      ignored_request(index);
    end
    core_rst_n = 1'b1;
    walk = 0;
    while (host_clearing === 1'b1 && walk < 2 * WALK_CYCLES) begin
      ignored_request(walk);
      core_step();
      walk++;
    end
    host_req = 1'b0;
    snap_req = 1'b0;
    if (host_clearing !== 1'b0)
      fail($sformatf("host_clearing still %b %0d cycles after reset", host_clearing, walk));
    else if (walk < WALK_CYCLES)
      fail($sformatf("clearing walk ended %0d cycles after reset, before its %0d addresses", walk, WALK_CYCLES));
  endtask

  // requests refused, then served
  task automatic run_clearing();
    logic [255:0] entry;
    int           channel;
    logic [31:0]  value;
    watchdog_limit = 20000;

    for (int trial = 0; trial < 3; trial++) begin
      channel = 16 + $urandom_range(239);
      value = $urandom & 32'h3FFF_FFFF;

      // first cycle after the walk
      random_traffic = trial != 0;
      reset_with_requests();
      host_read_check(DROP_WORD, '0, '1, 1'b0);
      snapshot_take(8'(channel), entry);
      if (entry !== '0)
        fail($sformatf("snapshot of channel %0d after the walk: %h, expected zero", channel, entry));
      stop_traffic();

      // expected entry under strobes, and refused words
      host_write_check(expected_word(channel, 3), 32'hFFFF_FFFF, 4'hF, 1'b0);
      host_read_check(expected_word(channel, 3), 32'h3FFF_FFFF, '1, 1'b0);
      host_write_check(expected_word(channel, 3), value, 4'b0101, 1'b0);
      host_read_check(expected_word(channel, 3), (value & 32'h00FF_00FF) | 32'h3F00_FF00, '1, 1'b0);
      host_read_check(expected_word(channel, 2), '0, '1, 1'b0);
      host_write_check(level_word(channel, 0, 0), $urandom, 4'hF, 1'b1);
      host_write_check(DROP_WORD, $urandom, 4'hF, 1'b1);
      host_read_check(UNMAPPED_WORD, '0, '1, 1'b1);
      host_read_check(expected_word(channel, 3), (value & 32'h00FF_00FF) | 32'h3F00_FF00, '1, 1'b0);
      host_read_check(level_word(channel, 1, 2), '0, '1, 1'b0);
      core_cycles($urandom_range(5, 40));
    end
  endtask

  // BIP-8 of each realigned frame
  logic [7:0] frame_bip [SHORT_FRAMES + 1];

  task automatic check_level_counts(input int channel, input int frame, input int near4, input int near5,
                                    input int far5, input int near6);
    logic [63:0] expected_tcm4;
    logic [63:0] expected_tcm5;
    logic [63:0] expected_tcm6;
    int          errors_before;
    errors_before = errors;
    expected_tcm4 = SETTLED_FILTERS | 64'(near4);
    expected_tcm5 = SETTLED_FILTERS | 64'(near5) | (64'(far5) << 18);
    expected_tcm6 = SETTLED_FILTERS | 64'(near6);
    host_read_check(level_word(channel, 2, 0), expected_tcm4[31:0], '1, 1'b0);
    host_read_check(level_word(channel, 2, 1), expected_tcm4[63:32], '1, 1'b0);
    host_read_check(level_word(channel, 2, 2), expected_tcm5[31:0], '1, 1'b0);
    host_read_check(level_word(channel, 2, 3), expected_tcm5[63:32], '1, 1'b0);
    host_read_check(level_word(channel, 3, 0), expected_tcm6[31:0], '1, 1'b0);
    host_read_check(level_word(channel, 3, 1), expected_tcm6[63:32], '1, 1'b0);
    if (errors != errors_before)
      $display("after frame %0d: near-end TCM4 %0d, TCM5 %0d, TCM6 %0d; far-end TCM5 %0d expected", frame,
               near4, near5, near6, far5);
  endtask

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

  // One channel whose every frame start comes 121 words after the last, so
  // no frame reaches row 3. TCM4 receives the right BIP-8, TCM5 a wrong one
  // in every frame, TCM6 a wrong one in odd frames, and TCM5 a random BEI.
  task automatic run_realign();
    int           channel;
    int           near4;
    int           near5;
    int           far5;
    int           near6;
    logic [7:0]   tcm4_bip;
    logic [7:0]   tcm5_bip;
    logic [7:0]   tcm6_bip;
    logic [7:0]   tcm5_third;
    logic [3:0]   bei;
    logic [7:0]   value;
    logic [255:0] data;
    logic [255:0] entry;
    logic [255:0] expected_entry;
    logic [15:0]  signature;
    int           position;
    int           row;
    int           column;
    watchdog_limit = SHORT_FRAMES * SHORT_WORDS + 20000;

    channel = 64 + $urandom_range(127);
    near4 = 0;
    near5 = 0;
    far5 = 0;
    near6 = 0;
    for (int frame = 0; frame <= SHORT_FRAMES; frame++)
      frame_bip[frame] = '0;

    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    while (host_clearing !== 1'b0)
      core_step();

    // TCM4 to TCM6 monitored, dTIM off
    host_write_check(expected_word(channel, 3), 32'h0070_0000, 4'b0100, 1'b0);
    host_read_check(expected_word(channel, 3), 32'h0070_0000, '1, 1'b0);

    for (int frame = 1; frame <= SHORT_FRAMES; frame++) begin
      // overhead bytes of this frame's row 2
      if (frame >= 3) begin
        tcm4_bip = frame_bip[frame - 2];
        tcm5_bip = frame_bip[frame - 2] ^ 8'($urandom_range(1, 255));
        tcm6_bip = frame_bip[frame - 2] ^ (frame % 2 == 1 ? 8'($urandom_range(1, 255)) : 8'h00);
        near5++;
        if (frame % 2 == 1)
          near6++;
      end else begin
        tcm4_bip = 8'($urandom);
        tcm5_bip = 8'($urandom);
        tcm6_bip = 8'($urandom);
      end
      bei = 4'($urandom_range(9));
      if (bei >= 1 && bei <= 8)
        far5++;
      tcm5_third = {bei, 4'b0001};

      for (int word = 0; word < SHORT_WORDS; word++) begin
        for (int lane = 0; lane < 32; lane++) begin
          value = 8'($urandom);
          position = 32 * word + lane - SHORT_LANE;
          if (position < 0) begin
            // below the start lane: the end of the previous frame's row 2
            if (frame > 1)
              frame_bip[frame - 1] ^= value;
          end else begin
            row = position / ROW_BYTES;
            column = position % ROW_BYTES + 1;
            if (column > 14) begin
              frame_bip[frame] ^= value;
            end else if (row == 1) begin
              case (column)
                TCM4_BIP: value = tcm4_bip;
                TCM4_THIRD: value = 8'h01;
                TCM5_BIP: value = tcm5_bip;
                TCM5_THIRD: value = tcm5_third;
                TCM6_BIP: value = tcm6_bip;
                TCM6_THIRD: value = 8'h01;
                default: value = 8'h00;
              endcase
            end else begin
              value = 8'h00;
            end
          end
          data[8 * lane +: 8] = value;
        end
        tap_valid = 1'b1;
        tap_channel = 8'(channel);
        tap_data = data;
        tap_sof = word == 0;
        tap_sof_lane = 5'(SHORT_LANE);
        core_step();
      end

      if (frame == 5 || frame % 250 == 0 || frame == SHORT_FRAMES) begin
        idle_taps();
        core_cycles(20);
        check_level_counts(channel, frame, near4, near5, far5, near6);
      end
    end

    // read and clear, then only the filters stay
    snapshot_take(8'(channel), entry);
    expected_entry = '0;
    expected_entry[36 * 5 +: 18] = 18'(near5);
    expected_entry[36 * 5 + 18 +: 18] = 18'(far5);
    expected_entry[36 * 6 +: 18] = 18'(near6);
    if (entry !== expected_entry)
      fail($sformatf("snapshot of channel %0d: %h, expected %h", channel, entry, expected_entry));
    check_level_counts(channel, SHORT_FRAMES, 0, 0, 0, 0);

    // TTI bytes and MFAS are zero, so each frame restarts the signatures
    signature = crc16_byte(16'hFFFF, 8'h00);
    host_read_check(running_word(channel, 2), {signature, signature}, '1, 1'b0);
    host_read_check(running_word(channel, 3), {16'h0000, signature}, '1, 1'b0);
    host_read_check(defect_word(channel, 1), '0, '1, 1'b0);
    $display("channel %0d: %0d realigned frames, near-end TCM5 %0d, TCM6 %0d, far-end TCM5 %0d", channel,
             SHORT_FRAMES, near5, near6, far5);
  endtask

  // Frames cut just after row 3's overhead. With start lane 0, row 3 starts
  // at lane 0 of word 239 and TCM1's third byte is at lane 8. The count rises
  // by one a frame, and the last step goes from 4,032, where bits 6 to 11 are
  // full and bits 0 to 5 empty, so nothing may carry into bit 12.
  localparam int ROW3_WORDS = 240;
  localparam int FAR_FRAMES = 4033;
  localparam int TCM1_THIRD = 8;

  // TCM1 monitored, receiving BEI 1 and STAT 001 in every frame
  task automatic run_far_count();
    int           channel;
    logic [63:0]  expected_tcm1;
    logic [255:0] row3_data;
    logic [255:0] entry;
    logic [255:0] expected_entry;
    watchdog_limit = FAR_FRAMES * ROW3_WORDS + 20000;

    channel = 64 + $urandom_range(127);
    row3_data = '0;
    row3_data[8 * TCM1_THIRD +: 8] = 8'h11;

    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    while (host_clearing !== 1'b0)
      core_step();
    host_write_check(expected_word(channel, 3), 32'h0002_0000, 4'b0100, 1'b0);

    for (int frame = 1; frame <= FAR_FRAMES; frame++) begin
      for (int word = 0; word < ROW3_WORDS; word++) begin
        tap_valid = 1'b1;
        tap_channel = 8'(channel);
        tap_data = word == ROW3_WORDS - 1 ? row3_data : '0;
        tap_sof = word == 0;
        tap_sof_lane = '0;
        core_step();
      end
    end
    idle_taps();
    core_cycles(20);

    // TCM1 is the upper half of level word 0, and PM stays untouched
    expected_tcm1 = SETTLED_FILTERS | (64'(FAR_FRAMES) << 18);
    host_read_check(level_word(channel, 0, 0), '0, '1, 1'b0);
    host_read_check(level_word(channel, 0, 1), '0, '1, 1'b0);
    host_read_check(level_word(channel, 0, 2), expected_tcm1[31:0], '1, 1'b0);
    host_read_check(level_word(channel, 0, 3), expected_tcm1[63:32], '1, 1'b0);

    snapshot_take(8'(channel), entry);
    expected_entry = '0;
    expected_entry[36 + 18 +: 18] = 18'(FAR_FRAMES);
    if (entry !== expected_entry)
      fail($sformatf("snapshot of channel %0d: %h, expected %h", channel, entry, expected_entry));
    host_read_check(level_word(channel, 0, 2), SETTLED_FILTERS[31:0], '1, 1'b0);
    $display("channel %0d: far-end TCM1 count of %0d frames to row 3", channel, FAR_FRAMES);
  endtask

  initial begin
    errors = 0;
    core_cycle = 0;
    watchdog_limit = 20000;
    checking = 1'b0;
    host_waiting = 1'b0;
    snap_waiting = 1'b0;
    host_acked = 1'b0;
    snap_acked = 1'b0;
    alarms_allowed = 1'b1;
    random_traffic = 1'b0;
    core_rst_n = 1'b0;
    host_req = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    host_wstrb = '0;
    snap_req = 1'b0;
    snap_channel = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    idle_taps();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clearing";

    // outputs are judged once the first reset has acted
    core_cycles(4);
    checking = 1'b1;
    case (test_name)
      "clearing": run_clearing();
      "realign": begin
        alarms_allowed = 1'b0;
        run_realign();
      end
      "far_count": begin
        alarms_allowed = 1'b0;
        run_far_count();
      end
      default: fail("unknown test");
    endcase

    core_cycles(10);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("run %s: %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
