// The level engine evaluates the head event against the words read for its
// channel and forms the words written back in the next cycle. With seven lanes
// every level has its own evaluator on a fixed half-word. With fewer, lanes 0 to 2
// also take the row 2 level four above them through a row select. The DM half of
// the row 2 word is handled here, with the event's 40-bit time rebuilt from its
// 9-bit stamp.
module level_engine
  import tcm_pkg::*;
#(
  parameter int LEVEL_LANES = 7,
  // cycles from the tap pins to the extractor stage that samples the time stamp
  parameter int STAMP_DELAY = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              engine_write,
  // The channel and the zero bits of the expected and running words are not
  // needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  row_event_t        head,
  input  logic [39:0]       slice_time,

  input  logic [3:0][127:0] state_read,
  input  logic [127:0]      expected_read,
  input  logic [127:0]      running_read,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0][127:0] state_write,
  output logic [127:0]      running_write,

  output logic              alarm_defect,
  output logic              alarm_dm
);

  // Per-level views of the read words
  logic [LEVELS-1:0][63:0] level_state;
  logic [LEVELS-1:0][15:0] level_expected;
  logic [LEVELS-1:0][15:0] level_signature;
  logic [LEVELS-1:0][1:0]  level_tim_state;
  logic [LEVELS-1:0]       level_monitored;
  logic [LEVELS-1:0]       level_tim_enable;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level_view
    assign level_state[level] = state_read[level / 2][64 * (level % 2) +: 64];
    assign level_expected[level] = expected_read[16 * level +: 16];
    assign level_signature[level] = running_read[16 * level +: 16];
    assign level_tim_state[level] = running_read[112 + 2 * level +: 2];
    assign level_monitored[level] = expected_read[112 + level];
    assign level_tim_enable[level] = expected_read[119 + level];
  end

  // Lanes
  logic [LEVELS-1:0][63:0] level_state_next;
  logic [LEVELS-1:0][15:0] level_signature_next;
  logic [LEVELS-1:0][1:0]  level_tim_state_next;
  logic [LEVEL_LANES-1:0]  lane_filter_changed;
  logic [LEVEL_LANES-1:0]  lane_tim_before;
  logic [LEVEL_LANES-1:0]  lane_tim_after;

  for (genvar lane = 0; lane < LEVEL_LANES; lane++) begin : g_lane
    // A lane below 3 also takes row 2 level lane + 4 when that level has no lane.
    localparam bit SHARED = (lane < 3) && (lane + 4 >= LEVEL_LANES);
    localparam int SLOT = lane % 4;

    logic        active;
    logic        is_tcm;
    logic [63:0] state_in;
    logic [15:0] expected_signature;
    logic        tim_enable;
    logic [15:0] signature_in;
    logic [1:0]  tim_state_in;
    logic [63:0] state_out;
    logic [15:0] signature_out;
    logic [1:0]  tim_state_out;

    if (SHARED) begin : g_shared
      localparam int ROW3_LEVEL = lane;
      localparam int ROW2_LEVEL = lane + 4;

      assign active = head.row3 ? level_monitored[ROW3_LEVEL] : level_monitored[ROW2_LEVEL];
      assign is_tcm = !head.row3 || (ROW3_LEVEL != 0);
      assign state_in = head.row3 ? level_state[ROW3_LEVEL] : level_state[ROW2_LEVEL];
      assign expected_signature = head.row3 ? level_expected[ROW3_LEVEL] : level_expected[ROW2_LEVEL];
      assign tim_enable = head.row3 ? level_tim_enable[ROW3_LEVEL] : level_tim_enable[ROW2_LEVEL];
      assign signature_in = head.row3 ? level_signature[ROW3_LEVEL] : level_signature[ROW2_LEVEL];
      assign tim_state_in = head.row3 ? level_tim_state[ROW3_LEVEL] : level_tim_state[ROW2_LEVEL];

      // Only the macros of the event's row are written, so both halves take the
      // lane's state. The running word keeps the other row's level as read.
      assign level_state_next[ROW3_LEVEL] = state_out;
      assign level_state_next[ROW2_LEVEL] = state_out;
      assign level_signature_next[ROW3_LEVEL] = head.row3 ? signature_out : level_signature[ROW3_LEVEL];
      assign level_signature_next[ROW2_LEVEL] = head.row3 ? level_signature[ROW2_LEVEL] : signature_out;
      assign level_tim_state_next[ROW3_LEVEL] = head.row3 ? tim_state_out : level_tim_state[ROW3_LEVEL];
      assign level_tim_state_next[ROW2_LEVEL] = head.row3 ? level_tim_state[ROW2_LEVEL] : tim_state_out;
    end else begin : g_dedicated
      localparam int LEVEL = lane;

      assign active = (head.row3 == (LEVEL < 4)) && level_monitored[LEVEL];
      assign is_tcm = (LEVEL != 0);
      assign state_in = level_state[LEVEL];
      assign expected_signature = level_expected[LEVEL];
      assign tim_enable = level_tim_enable[LEVEL];
      assign signature_in = level_signature[LEVEL];
      assign tim_state_in = level_tim_state[LEVEL];

      assign level_state_next[LEVEL] = state_out;
      assign level_signature_next[LEVEL] = signature_out;
      assign level_tim_state_next[LEVEL] = tim_state_out;
    end

    level_lane u_lane (
      .active             (active),
      .is_tcm             (is_tcm),
      .slot               (head.slot[SLOT]),
      .tti_index          (head.tti_index),
      .state_in           (state_in),
      .expected_signature (expected_signature),
      .tim_enable         (tim_enable),
      .signature_in       (signature_in),
      .tim_state_in       (tim_state_in),
      .state_out          (state_out),
      .signature_out      (signature_out),
      .tim_state_out      (tim_state_out),
      .filter_changed     (lane_filter_changed[lane]),
      .tim_before         (lane_tim_before[lane]),
      .tim_after          (lane_tim_after[lane])
    );
  end

  // Event time
  // The stamp holds the low 9 bits of the slice time at the extractor. An event
  // waits far less than 512 cycles, so the age modulo 512 is exact.
  logic [8:0]  event_age;
  logic [39:0] event_time;

  assign event_age = slice_time[8:0] - head.stamp;
  assign event_time = slice_time - {31'd0, event_age} - 40'(STAMP_DELAY);

  // DM half
  logic [63:0] dm_state;
  logic [6:0]  dm_previous;
  logic [6:0]  dm_seen;
  logic        dm_valid;
  logic        dm_primed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  pm_tcm_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  dm_bits;
  logic        dm_present;
  logic [6:0]  dm_toggled;
  logic        dm_toggle;
  logic        dm_store;
  logic [63:0] dm_state_next;

  assign dm_state = state_read[3][127:64];
  assign dm_previous = dm_state[6:0];
  assign dm_seen = dm_state[13:7];
  assign dm_valid = dm_state[22];
  assign dm_primed = dm_state[63];

  // PM's DM bit is bit 7 of the byte ([1]), and TCM1 to TCM6 are bits 1 to 6
  // ([7] down to [2]).
  assign pm_tcm_byte = head.slot[3].tti;
  assign dm_bits = {pm_tcm_byte[2], pm_tcm_byte[3], pm_tcm_byte[4], pm_tcm_byte[5], pm_tcm_byte[6], pm_tcm_byte[7], pm_tcm_byte[1]};

  assign dm_present = !head.row3 && head.slot[3].tti_valid;
  assign dm_toggled = dm_primed ? (dm_bits ^ dm_previous) & level_monitored : 7'd0;
  assign dm_toggle = dm_present && (dm_toggled != 7'd0);
  assign dm_store = dm_toggle && !dm_valid;

  always_comb begin
    dm_state_next = dm_state;
    if (dm_present) begin
      dm_state_next[6:0] = dm_bits;
      dm_state_next[13:7] = dm_seen | dm_toggled;
      dm_state_next[63] = 1'b1;
    end
    if (dm_store) begin
      dm_state_next[20:14] = dm_toggled;
      dm_state_next[22] = 1'b1;
      dm_state_next[62:23] = event_time;
    end
    if (dm_toggle && dm_valid)
      dm_state_next[21] = 1'b1;
  end

  // Write words
  assign state_write[0] = {level_state_next[1], level_state_next[0]};
  assign state_write[1] = {level_state_next[3], level_state_next[2]};
  assign state_write[2] = {level_state_next[5], level_state_next[4]};
  assign state_write[3] = {dm_state_next, level_state_next[6]};
  assign running_write = {2'b00, level_tim_state_next, level_signature_next};

  // Alarms
  // A defect change is gathered over two cycles: the lanes' results are
  // registered first and compared in the cycle after the write.
  logic                   defect_check;
  logic                   filter_changed;
  logic [LEVEL_LANES-1:0] tim_before;
  logic [LEVEL_LANES-1:0] tim_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defect_check <= 1'b0;
      filter_changed <= 1'b0;
      tim_before <= '0;
      tim_after <= '0;
      alarm_defect <= 1'b0;
      alarm_dm <= 1'b0;
    end else begin
      defect_check <= engine_write;
      filter_changed <= (lane_filter_changed != '0);
      tim_before <= lane_tim_before;
      tim_after <= lane_tim_after;
      alarm_defect <= defect_check && (filter_changed || (tim_before != tim_after));
      alarm_dm <= engine_write && dm_store;
    end
  end

endmodule
