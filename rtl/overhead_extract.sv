// Overhead bytes of rows 2 and 3 picked from the positioned word, one row event
// per word that carries any of them. The row's 13 leading columns are rotated
// down from its start lane, and each column is valid only in the word that
// holds it, so a row that straddles two words gives two partial events.
module overhead_extract (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               position_valid,
  input  logic [7:0]         position_channel,
  input  logic [8:0]         position_word,
  input  logic [4:0]         position_start_lane,
  input  logic [5:0]         position_mfas,
  input  logic               position_compare,
  input  logic [7:0]         position_bip,
  input  logic [255:0]       position_data,
  input  logic [8:0]         time_stamp,
  output logic               event_valid,
  output tcm_pkg::row_event_t event_data
);

  import tcm_pkg::*;

  // Row of this word. Row 2 starts 16 lanes after the frame's start lane, so
  // it begins in word 119 or, for start lanes 16 and up, word 120.
  logic [8:0] row2_first_word;
  logic       row2_start;
  logic       row2_continue;
  logic       row3_start;
  logic       row3_continue;
  logic       row2;
  logic       continuation;
  logic [4:0] row_lane;

  always_comb begin
    row2_first_word = 9'd119 + {8'd0, position_start_lane[4]};
    row2_start      = position_word == row2_first_word;
    row2_continue   = position_word == row2_first_word + 9'd1;
    row3_start      = position_word == 9'd239;
    row3_continue   = position_word == 9'd240;
    row2            = row2_start | row2_continue;
    continuation    = row2_continue | row3_continue;
    row_lane        = {position_start_lane[4] ^ row2, position_start_lane[3:0]};
  end

  // Column c of the row sits in lane row_lane + c - 1, in this word below 32
  // and in the next word from 32 up. Rotate by the low four bits first so the
  // late row select only drives the last stage.
  logic [7:0] rotated [32];
  logic [7:0] column [1:13];
  logic       present [1:13];

  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      rotated[lane] = position_data[8*((lane + int'(row_lane[3:0])) % 32) +: 8];
    for (int c = 1; c <= 13; c++) begin
      column[c]  = row_lane[4] ? rotated[(c + 15) % 32] : rotated[c - 1];
      present[c] = (row2 | row3_start | row3_continue) & ((int'(row_lane) + c > 32) == continuation);
    end
  end

  // Level fields
  function automatic event_slot_t level_slot(
    input logic [7:0] tti,
    input logic       tti_present,
    input logic [7:0] bip,
    input logic       bip_present,
    input logic [7:0] third,
    input logic       third_present,
    input logic       tandem,
    input logic       compare,
    input logic [7:0] expected_bip
  );
    event_slot_t slot;
    logic [3:0]  bei;
    bei               = third[7:4];
    slot.tti_valid    = tti_present;
    slot.tti          = tti;
    slot.bip_valid    = bip_present & compare;
    slot.near_error   = bip_present & compare & (bip != expected_bip);
    slot.status_valid = third_present;
    slot.far_error    = third_present & (bei != 4'd0) & (bei <= 4'd8);
    slot.biae         = third_present & tandem & (bei == 4'b1011);
    slot.bdi          = third[3];
    slot.stat         = third[2:0];
    return slot;
  endfunction

  // Row 3 holds PM, TCM1, TCM2, TCM3 from column 10 down in steps of three.
  // Row 2 holds TCM4, TCM5, TCM6 from column 11 down, then the PM&TCM byte.
  event_slot_t [3:0] slots;
  event_slot_t       pm_tcm_slot;

  for (genvar slot = 0; slot < 3; slot++) begin : level
    assign slots[slot] = row2 ? level_slot(column[11 - 3*slot], present[11 - 3*slot],
                                           column[12 - 3*slot], present[12 - 3*slot],
                                           column[13 - 3*slot], present[13 - 3*slot], 1'b1,
                                           position_compare, position_bip)
                              : level_slot(column[10 - 3*slot], present[10 - 3*slot],
                                           column[11 - 3*slot], present[11 - 3*slot],
                                           column[12 - 3*slot], present[12 - 3*slot], slot != 0,
                                           position_compare, position_bip);
  end

  always_comb begin
    pm_tcm_slot           = '0;
    pm_tcm_slot.tti_valid = present[4];
    pm_tcm_slot.tti       = column[4];
  end

  assign slots[3] = row2 ? pm_tcm_slot
                         : level_slot(column[1], present[1], column[2], present[2], column[3], present[3], 1'b1,
                                      position_compare, position_bip);

  row_event_t formed;
  logic       carries;

  always_comb begin
    formed.channel   = position_channel;
    formed.row3      = ~row2;
    formed.tti_index = position_mfas;
    formed.stamp     = time_stamp;
    formed.slot      = slots;

    carries = 1'b0;
    for (int c = 1; c <= 13; c++) begin
      if (row2 ? c >= 4 : c <= 12)
        carries = carries | present[c];
    end
  end

  // An event is registered three clock edges after tap_input samples its word
  // (read, update and this stage), the same for every word, and carries the
  // time stamp present at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= position_valid & carries;
  end

  always_ff @(posedge clk) begin
    event_data <= formed;
  end

endmodule
