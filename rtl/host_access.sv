// Host port of the slice window. A request that needs no memory (an error, the
// drop count or the DM holding register) is answered in the next cycle. Every
// other request waits for a memory window from slice_control, reads its words in
// the window's first cycle and, for an expected write or a DM capture, writes the
// merged or cleared word back in the second, then answers.
module host_access (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              clearing,

  input  logic              host_req,
  input  logic              host_write,
  input  logic [12:0]       host_addr,
  input  logic [31:0]       host_wdata,
  input  logic [3:0]        host_wstrb,
  output logic              host_ack,
  output logic [31:0]       host_rdata,
  output logic              host_error,

  input  logic [31:0]       drop_count,

  output logic              memory_request,
  output logic [7:0]        memory_channel,
  output logic [5:0]        read_mask,
  output logic [5:0]        write_mask,
  output logic [127:0]      write_data,
  input  logic              memory_grant,

  input  logic [3:0][127:0] state_read,
  input  logic [127:0]      expected_read,
  input  logic [127:0]      running_read
);

  // Address decode
  logic region_expected;
  logic region_running;
  logic region_defect;
  logic region_dm;
  logic region_drop;
  logic region_level;
  logic paired_word;
  logic mapped;
  logic accepted;
  logic refused;
  logic immediate;

  assign region_expected = (host_addr[12:10] == 3'b000);
  assign region_running = (host_addr[12:10] == 3'b001);
  assign region_defect = (host_addr[12:9] == 4'b0100);
  assign region_dm = (host_addr[12:9] == 4'b0101);
  assign region_drop = (host_addr == 13'h0C00);
  assign region_level = host_addr[12];
  assign paired_word = region_defect || region_dm;
  assign mapped = region_expected || region_running || region_defect || region_dm || region_drop || region_level;

  assign accepted = host_req && !clearing;
  assign refused = !mapped || (host_write && !region_expected);
  assign immediate = refused || region_drop || (region_dm && host_addr[0]);

  // Request registers
  logic        request_clk;
  logic        kind_expected;
  logic        kind_running;
  logic        kind_defect;
  logic        kind_dm;
  logic        request_write;
  logic [1:0]  request_word;
  logic [1:0]  request_macro;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    kind_expected <= region_expected;
    kind_running <= region_running;
    kind_defect <= region_defect;
    kind_dm <= region_dm;
    request_write <= host_write;
    request_word <= paired_word ? {1'b0, host_addr[0]} : host_addr[1:0];
    request_macro <= host_addr[3:2];
    request_data <= host_wdata;
    request_strobe <= host_wstrb;

    if (region_level)
      memory_channel <= host_addr[11:4];
    else if (paired_word)
      memory_channel <= host_addr[8:1];
    else
      memory_channel <= host_addr[9:2];

    if (region_expected)
      read_mask <= 6'b010000;
    else if (region_running)
      read_mask <= 6'b100000;
    else if (region_defect)
      read_mask <= host_addr[0] ? 6'b111100 : 6'b110011;
    else if (region_dm)
      read_mask <= 6'b001000;
    else
      read_mask <= 6'b000001 << host_addr[3:2];

    if (region_expected && host_write)
      write_mask <= 6'b010000;
    else if (region_dm)
      write_mask <= 6'b001000;
    else
      write_mask <= 6'b000000;
  end

  // Expected write merge
  // Bits [127:126] of the expected word are kept at zero whatever is written.
  localparam logic [127:0] EXPECTED_BITS = {2'b00, {126{1'b1}}};

  logic [127:0] expected_merged;

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_merge
    logic selected;

    assign selected = (request_word == 2'(byte_index / 4)) && request_strobe[byte_index % 4];
    assign expected_merged[8 * byte_index +: 8] = selected ? request_data[8 * (byte_index % 4) +: 8] : expected_read[8 * byte_index +: 8];
  end

  // DM capture clears toggle-seen, mask, overrun and time valid (DM half [22:7]).
  logic [127:0] dm_cleared;

  assign dm_cleared = {state_read[3][127:87], 16'd0, state_read[3][70:0]};

  assign write_data = kind_dm ? dm_cleared : expected_merged & EXPECTED_BITS;

  // Defect words
  logic [3:0][6:0] defect_bytes;

  for (genvar slot = 0; slot < 4; slot++) begin : g_defect
    localparam int LOW_LEVEL = slot;
    localparam int HIGH_LEVEL = slot + 4;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] level_half;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        monitored;
    logic [1:0]  tim_state;
    logic [6:0]  defects;

    assign defect_bytes[slot] = defects;

    if (slot < 3) begin : g_pair
      assign level_half = request_word[0] ? state_read[HIGH_LEVEL / 2][64 * (HIGH_LEVEL % 2) +: 64] : state_read[LOW_LEVEL / 2][64 * (LOW_LEVEL % 2) +: 64];
      assign monitored = request_word[0] ? expected_read[112 + HIGH_LEVEL] : expected_read[112 + LOW_LEVEL];
      assign tim_state = request_word[0] ? running_read[112 + 2 * HIGH_LEVEL +: 2] : running_read[112 + 2 * LOW_LEVEL +: 2];
    end else begin : g_single
      assign level_half = state_read[1][127:64];
      assign monitored = !request_word[0] && expected_read[112 + LOW_LEVEL];
      assign tim_state = running_read[112 + 2 * LOW_LEVEL +: 2];
    end

    level_defects u_defects (
      .monitored     (monitored),
      .is_tcm        (request_word[0] || (slot != 0)),
      .stat_known    (level_half[44]),
      .stat_accepted (level_half[43:41]),
      .bdi_accepted  (level_half[49]),
      .biae_accepted (level_half[53]),
      .tim_state     (tim_state),
      .defects       (defects)
    );
  end

  // Read data
  logic [127:0] level_word;
  logic [31:0]  memory_rdata;

  assign level_word = state_read[request_macro];

  always_comb begin
    if (kind_expected)
      memory_rdata = request_write ? 32'd0 : expected_read[32 * request_word +: 32];
    else if (kind_running)
      memory_rdata = running_read[32 * request_word +: 32];
    else if (kind_defect)
      memory_rdata = {1'b0, defect_bytes[3], 1'b0, defect_bytes[2], 1'b0, defect_bytes[1], 1'b0, defect_bytes[0]};
    else if (kind_dm)
      memory_rdata = state_read[3][95:64];
    else
      memory_rdata = level_word[32 * request_word +: 32];
  end

  // Request state and answer
  logic reading;
  logic [31:0] dm_holding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_request <= 1'b0;
      reading <= 1'b0;
      host_ack <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= 32'd0;
      dm_holding <= 32'd0;
    end else begin
      if (accepted && !immediate)
        memory_request <= 1'b1;
      else if (memory_grant)
        memory_request <= 1'b0;

      reading <= memory_grant;
      host_ack <= (accepted && immediate) || reading;

      if (accepted && immediate) begin
        host_error <= refused;
        if (refused)
          host_rdata <= 32'd0;
        else if (region_drop)
          host_rdata <= drop_count;
        else
          host_rdata <= dm_holding;
      end else if (reading) begin
        host_error <= 1'b0;
        host_rdata <= memory_rdata;
      end

      if (reading && kind_dm)
        dm_holding <= state_read[3][127:96];
    end
  end

endmodule
