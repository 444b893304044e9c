// One level's evaluator in the level engine. It takes the level half, running
// signature and dTIM state as read from the macros, applies the bytes of one row
// event and returns the words to write back, all within the cycle after the read.
// An inactive lane (level not monitored or not in the event's row) passes its
// inputs through unchanged.
module level_lane
  import tcm_pkg::*;
(
  input  logic        active,
  input  logic        is_tcm,
  input  event_slot_t slot,
  input  logic [5:0]  tti_index,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] state_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] expected_signature,
  input  logic        tim_enable,
  input  logic [15:0] signature_in,
  input  logic [1:0]  tim_state_in,

  output logic [63:0] state_out,
  output logic [15:0] signature_out,
  output logic [1:0]  tim_state_out,
  output logic        filter_changed,
  output logic        tim_before,
  output logic        tim_after
);

  // CRC-16, polynomial 0x1021, most significant bit first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[bit_index]) ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // Saturating increment with a two-level carry lookahead. A carry is the AND
  // of the bits below it in its own 6-bit group and of the full groups below,
  // which keeps the counters short enough for the read-evaluate-write cycle.
  function automatic logic [17:0] saturating_increment(input logic [17:0] value);
    logic [2:0]  group_full;
    logic [17:0] carry;
    for (int group = 0; group < 3; group++) begin
      group_full[group] = &value[6 * group +: 6];
    end
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      carry[bit_index] = 1'b1;
      for (int lower = 6 * (bit_index / 6); lower < bit_index; lower++) begin
        carry[bit_index] = carry[bit_index] & value[lower];
      end
      for (int group = 0; group < bit_index / 6; group++) begin
        carry[bit_index] = carry[bit_index] & group_full[group];
      end
    end
    return (&group_full) ? value : value ^ carry;
  endfunction

  // Fields of the level half
  logic [17:0] near_count;
  logic [17:0] far_count;
  logic [2:0]  stat_last;
  logic [1:0]  stat_repeat;
  logic [2:0]  stat_accepted;
  logic        stat_known;
  logic        bdi_last;
  logic [2:0]  bdi_repeat;
  logic        bdi_accepted;
  logic        biae_last;
  logic [1:0]  biae_repeat;
  logic        biae_accepted;

  assign near_count = state_in[17:0];
  assign far_count = state_in[35:18];
  assign stat_last = state_in[38:36];
  assign stat_repeat = state_in[40:39];
  assign stat_accepted = state_in[43:41];
  assign stat_known = state_in[44];
  assign bdi_last = state_in[45];
  assign bdi_repeat = state_in[48:46];
  assign bdi_accepted = state_in[49];
  assign biae_last = state_in[50];
  assign biae_repeat = state_in[52:51];
  assign biae_accepted = state_in[53];

  // Error counters
  logic        near_step;
  logic        far_step;
  logic [17:0] near_next;
  logic [17:0] far_next;

  assign near_step = active && slot.bip_valid && slot.near_error;
  assign far_step = active && slot.status_valid && slot.far_error;
  assign near_next = near_step ? saturating_increment(near_count) : near_count;
  assign far_next = far_step ? saturating_increment(far_count) : far_count;

  // Persistency filters
  // A repeat count stops at its acceptance threshold: 2 for STAT and BIAE
  // (three in a row), 4 for BDI (five in a row).
  logic       status_update;
  logic       biae_update;
  logic       stat_same;
  logic       bdi_same;
  logic       biae_same;
  logic [1:0] stat_repeat_next;
  logic [2:0] bdi_repeat_next;
  logic [1:0] biae_repeat_next;
  logic [2:0] stat_last_next;
  logic [1:0] stat_repeat_out;
  logic [2:0] stat_accepted_next;
  logic       stat_known_next;
  logic       bdi_last_next;
  logic [2:0] bdi_repeat_out;
  logic       bdi_accepted_next;
  logic       biae_last_next;
  logic [1:0] biae_repeat_out;
  logic       biae_accepted_next;

  assign status_update = active && slot.status_valid;
  assign biae_update = status_update && is_tcm;

  assign stat_same = (slot.stat == stat_last);
  assign bdi_same = (slot.bdi == bdi_last);
  assign biae_same = (slot.biae == biae_last);

  assign stat_repeat_next = !stat_same ? 2'd0 : (stat_repeat >= 2'd2) ? 2'd2 : stat_repeat + 2'd1;
  assign bdi_repeat_next = !bdi_same ? 3'd0 : (bdi_repeat >= 3'd4) ? 3'd4 : bdi_repeat + 3'd1;
  assign biae_repeat_next = !biae_same ? 2'd0 : (biae_repeat >= 2'd2) ? 2'd2 : biae_repeat + 2'd1;

  assign stat_last_next = status_update ? slot.stat : stat_last;
  assign stat_repeat_out = status_update ? stat_repeat_next : stat_repeat;
  assign stat_accepted_next = (status_update && (stat_repeat_next == 2'd2)) ? slot.stat : stat_accepted;
  assign stat_known_next = stat_known || (status_update && (stat_repeat_next == 2'd2));

  assign bdi_last_next = status_update ? slot.bdi : bdi_last;
  assign bdi_repeat_out = status_update ? bdi_repeat_next : bdi_repeat;
  assign bdi_accepted_next = (status_update && (bdi_repeat_next == 3'd4)) ? slot.bdi : bdi_accepted;

  assign biae_last_next = biae_update ? slot.biae : biae_last;
  assign biae_repeat_out = biae_update ? biae_repeat_next : biae_repeat;
  assign biae_accepted_next = (biae_update && (biae_repeat_next == 2'd2)) ? slot.biae : biae_accepted;

  assign state_out = {
    10'd0,
    biae_accepted_next,
    biae_repeat_out,
    biae_last_next,
    bdi_accepted_next,
    bdi_repeat_out,
    bdi_last_next,
    stat_known_next,
    stat_accepted_next,
    stat_repeat_out,
    stat_last_next,
    far_next,
    near_next
  };

  // Trail trace signature and dTIM
  logic        tti_update;
  logic        tim_check;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic [1:0]  tim_state_next;

  assign tti_update = active && slot.tti_valid && !tti_index[5];
  assign tim_check = tti_update && (tti_index == 6'd31);
  assign crc_start = (tti_index == 6'd0) ? 16'hFFFF : signature_in;
  assign crc_next = crc16_byte(crc_start, slot.tti);

  always_comb begin
    if (!tim_enable)
      tim_state_next = 2'd0;
    else if (crc_next == expected_signature)
      tim_state_next = 2'd0;
    else if (tim_state_in == 2'd3)
      tim_state_next = 2'd3;
    else
      tim_state_next = tim_state_in + 2'd1;
  end

  assign signature_out = tti_update ? crc_next : signature_in;
  assign tim_state_out = tim_check ? tim_state_next : tim_state_in;

  // Defect change
  // dTIM settles last, after the CRC and the signature compare, so its value
  // before and after is handed out apart for the engine to compare a cycle later.
  logic [6:0] defects_before;
  logic [6:0] defects_after;

  level_defects u_defects_before (
    .monitored     (active),
    .is_tcm        (is_tcm),
    .stat_known    (stat_known),
    .stat_accepted (stat_accepted),
    .bdi_accepted  (bdi_accepted),
    .biae_accepted (biae_accepted),
    .tim_state     (tim_state_in),
    .defects       (defects_before)
  );

  level_defects u_defects_after (
    .monitored     (active),
    .is_tcm        (is_tcm),
    .stat_known    (stat_known_next),
    .stat_accepted (stat_accepted_next),
    .bdi_accepted  (bdi_accepted_next),
    .biae_accepted (biae_accepted_next),
    .tim_state     (tim_state_out),
    .defects       (defects_after)
  );

  assign filter_changed = (defects_before[5:0] != defects_after[5:0]);
  assign tim_before = defects_before[6];
  assign tim_after = defects_after[6];

endmodule
