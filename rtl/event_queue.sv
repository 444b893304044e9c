// Row event queue between the overhead extractor and the level engine. The oldest
// event always sits in entry 0, so a take loads the head register from entry 0 and
// moves every other event one entry down, and a new event is written into the first
// free entry. Each entry talks only to its neighbour, which keeps the storage free of
// a wide read select. An event that finds the queue full with nothing leaving is
// dropped, counted and reported with its channel.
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

  // Entry i holds an event exactly when occupied[i] is set, and the set bits are
  // always entries 0 upwards.
  logic [EVENT_DEPTH-1:0] occupied;
  logic                   full;
  logic                   take;
  logic                   push;
  logic                   drop_now;
  logic                   head_clk;
  row_event_t             entry_data [EVENT_DEPTH];

  // Take and drop rule
  assign queue_empty = !occupied[0];
  assign full = occupied[EVENT_DEPTH-1];
  assign take = occupied[0] && !engine_read;
  assign push = event_valid && (!full || take);
  assign drop_now = event_valid && full && !take;

  // Entries
  for (genvar index = 0; index < EVENT_DEPTH; index++) begin : g_entry
    logic       below_occupied;
    logic       above_occupied;
    row_event_t above_data;
    logic       last_occupied;
    logic       first_free;
    logic       load;
    logic       entry_clk;
    row_event_t stored;

    if (index == 0) begin : g_bottom
      assign below_occupied = 1'b1;
    end else begin : g_upper
      assign below_occupied = occupied[index-1];
    end

    if (index == EVENT_DEPTH - 1) begin : g_top
      assign above_occupied = 1'b0;
      assign above_data = '0;
    end else begin : g_lower
      assign above_occupied = occupied[index+1];
      assign above_data = entry_data[index+1];
    end

    // A take moves the entry above down, or writes the new event into the
    // last occupied entry. Without a take the new event goes to the first free one.
    assign last_occupied = occupied[index] && !above_occupied;
    assign first_free = below_occupied && !occupied[index];
    assign load = take ? (above_occupied || (last_occupied && push))
                       : (push && first_free);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (above_occupied)
        stored <= above_data;
      else
        stored <= event_in;
    end

    assign entry_data[index] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n)
        occupied[index] <= 1'b0;
      else if (take && !push)
        occupied[index] <= above_occupied;
      else if (push && !take)
        occupied[index] <= below_occupied;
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
    head <= entry_data[0];
  end

  // Engine phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_read <= 1'b0;
      engine_write <= 1'b0;
    end else begin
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
