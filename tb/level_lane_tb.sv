`timescale 1ns/1ps
// Unit bench of one level evaluator: counter saturation, CRC and STAT filter
module level_lane_tb;
  import tcm_pkg::*;

  localparam int COUNTER_MAX = 262143;

  logic        clk = 1'b0;
  logic        active;
  event_slot_t slot;
  logic [5:0]  tti_index;
  logic [63:0] state;
  logic [15:0] signature;
  logic [1:0]  tim_state;
  logic [63:0] state_next;
  logic [15:0] signature_next;
  logic [1:0]  tim_state_next;
  logic        filter_changed;
  logic        tim_before;
  logic        tim_after;
  int          errors = 0;

  always #0.5 clk = ~clk;

  level_lane u_lane (
    .active             (active),
    .is_tcm             (1'b1),
    .slot               (slot),
    .tti_index          (tti_index),
    .state_in           (state),
    .expected_signature (16'h29B1),
    .tim_enable         (1'b1),
    .signature_in       (signature),
    .tim_state_in       (tim_state),
    .state_out          (state_next),
    .signature_out      (signature_next),
    .tim_state_out      (tim_state_next),
    .filter_changed     (filter_changed),
    .tim_before         (tim_before),
    .tim_after          (tim_after)
  );

  // The bench stands in for the level macros: the lane's output is the next read.
  always @(posedge clk) begin
    state <= state_next;
    signature <= signature_next;
    tim_state <= tim_state_next;
  end

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      errors++;
      $display("FAIL %s: got %0d, want %0d", what, got, want);
    end
  endtask

  initial begin
    string digits;

    // Counters into saturation
    state = 64'd0;
    signature = 16'd0;
    tim_state = 2'd0;
    active = 1'b1;
    tti_index = 6'd40;
    slot = '0;
    slot.bip_valid = 1'b1;
    slot.near_error = 1'b1;
    slot.status_valid = 1'b1;
    slot.far_error = 1'b1;
    slot.stat = 3'b001;
    repeat (COUNTER_MAX - 1) @(negedge clk);
    check("near count one below the top", state[17:0], COUNTER_MAX - 1);
    check("far count one below the top", state[35:18], COUNTER_MAX - 1);
    repeat (3) @(negedge clk);
    check("near count saturated", state[17:0], COUNTER_MAX);
    check("far count saturated", state[35:18], COUNTER_MAX);
    check("STAT 001 accepted", state[44:41], 4'b1001);

    // An inactive lane changes nothing
    active = 1'b0;
    state[17:0] = 18'd5;
    @(negedge clk);
    check("inactive lane", state[17:0], 5);

    // STAT filter: two receptions are not enough, the third is
    active = 1'b1;
    slot.bip_valid = 1'b0;
    slot.far_error = 1'b0;
    slot.stat = 3'b111;
    repeat (2) @(negedge clk);
    check("STAT after two", state[44:41], 4'b1001);
    @(negedge clk);
    check("STAT after three", state[44:41], 4'b1111);
    check("repeat count stops at two", state[40:39], 2);

    // CRC-16 check value at TTI indices 0 to 8
    slot = '0;
    slot.tti_valid = 1'b1;
    digits = "123456789";
    for (int index = 0; index < 9; index++) begin
      tti_index = 6'(index);
      slot.tti = digits[index];
      @(negedge clk);
    end
    check("CRC of 123456789", signature, 16'h29B1);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
