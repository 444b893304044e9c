// Row event queue between the overhead extractor and the level engine. Events sit
// in EVENT_DEPTH flop entries, each bank behind its own clock gate, and the oldest
// one moves into the head register in every cycle in which the queue is not empty
// and nothing was taken in the cycle before. An event that finds the queue full
// with nothing leaving is dropped, counted and reported with its channel.
module event_queue
  import tcm_pkg::*;
#(
  parameter int EVENT_DEPTH = 144
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        event_valid,
  input  row_event_t  event_in,

  output row_event_t  head,
  output logic        engine_read,
  output logic        engine_write,
  output logic        queue_empty,

  output logic        drop,
  output logic [7:0]  drop_channel,
  output logic [31:0] drop_count
);

  // Pointers and the count are 8 bits wide, so EVENT_DEPTH must stay below 256.
  localparam logic [7:0] LAST_ENTRY = 8'(EVENT_DEPTH - 1);
  localparam logic [7:0] FULL_COUNT = 8'(EVENT_DEPTH);

  logic [7:0] count;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       full;
  logic       take;
  logic       push;
  logic       drop_now;
  logic       head_clk;
  row_event_t entry_data [EVENT_DEPTH];
  row_event_t oldest;

  // Take and drop rule
  assign queue_empty = (count == 8'd0);
  assign full = (count == FULL_COUNT);
  assign take = !queue_empty && !engine_read;
  assign push = event_valid && (!full || take);
  assign drop_now = event_valid && full && !take;

  // Entry banks
  for (genvar index = 0; index < EVENT_DEPTH; index++) begin : g_entry
    logic       entry_clk;
    row_event_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 8'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= event_in;
    end

    assign entry_data[index] = stored;
  end

  // Oldest entry, an AND-OR of the decoded read pointer
  always_comb begin
    oldest = '0;
    for (int index = 0; index < EVENT_DEPTH; index++) begin
      if (read_pointer == 8'(index))
        oldest = oldest | entry_data[index];
    end
  end

  // Head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= oldest;
  end

  // Pointers, count and engine phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      engine_read <= 1'b0;
      engine_write <= 1'b0;
    end else begin
      if (push && !take)
        count <= count + 8'd1;
      else if (take && !push)
        count <= count - 8'd1;

      if (push)
        write_pointer <= (write_pointer == LAST_ENTRY) ? 8'd0 : write_pointer + 8'd1;

      if (take)
        read_pointer <= (read_pointer == LAST_ENTRY) ? 8'd0 : read_pointer + 8'd1;

      engine_read <= take;
      engine_write <= engine_read;
    end
  end

  // Drop report and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
      drop_channel <= 8'd0;
      drop_count <= 32'd0;
    end else begin
      drop <= drop_now;
      drop_channel <= event_in.channel;
      if (drop && (drop_count != 32'hFFFF_FFFF))
        drop_count <= drop_count + 32'd1;
    end
  end

endmodule
