// The snapshot port reads and clears one channel's 14 error counters. A request
// waits for a memory window, reads the four level-state words in its first cycle,
// writes them back with the counters cleared in the second, and answers with the
// counters and the flag bits. The per-channel dropped flags are kept here too.
module snapshot_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              clearing,

  input  logic              snap_req,
  input  logic [7:0]        snap_channel,
  output logic              snap_ack,
  output logic [255:0]      snap_rdata,

  input  logic              drop,
  input  logic [7:0]        drop_channel,

  output logic              memory_request,
  output logic [7:0]        memory_channel,
  input  logic              memory_grant,
  input  logic [3:0][127:0] state_read,
  output logic [3:0][127:0] write_data
);

  localparam logic [17:0] COUNTER_MAX = '1;

  // Request
  logic accepted;
  logic reading;

  assign accepted = snap_req && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_request <= 1'b0;
      memory_channel <= 8'd0;
      reading <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      if (accepted) begin
        memory_request <= 1'b1;
        memory_channel <= snap_channel;
      end else if (memory_grant) begin
        memory_request <= 1'b0;
      end

      reading <= memory_grant;
      snap_ack <= reading;
    end
  end

  // Counters and write-back
  logic [251:0] counters;
  logic [13:0]  counter_full;

  for (genvar level = 0; level < 7; level++) begin : g_level
    localparam int WORD = level / 2;
    localparam int BASE = 64 * (level % 2);

    assign counters[36 * level +: 36] = state_read[WORD][BASE +: 36];
    assign counter_full[2 * level] = (state_read[WORD][BASE +: 18] == COUNTER_MAX);
    assign counter_full[2 * level + 1] = (state_read[WORD][BASE + 18 +: 18] == COUNTER_MAX);
  end

  assign write_data[0] = {state_read[0][127:100], 36'd0, state_read[0][63:36], 36'd0};
  assign write_data[1] = {state_read[1][127:100], 36'd0, state_read[1][63:36], 36'd0};
  assign write_data[2] = {state_read[2][127:100], 36'd0, state_read[2][63:36], 36'd0};
  assign write_data[3] = {state_read[3][127:36], 36'd0};

  // Dropped flags
  // A drop in the cycle of the read-and-clear sets the flag again, so it lands in
  // the next snapshot instead of being lost.
  logic [255:0] dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 256'd0;
    end else begin
      for (int channel = 0; channel < 256; channel++) begin
        if (drop && (drop_channel == 8'(channel)))
          dropped[channel] <= 1'b1;
        else if (reading && (memory_channel == 8'(channel)))
          dropped[channel] <= 1'b0;
      end
    end
  end

  // Answer register
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    snap_rdata <= {1'b0, (counter_full != 14'd0), dropped[memory_channel], 1'b0, counters};
  end

endmodule
