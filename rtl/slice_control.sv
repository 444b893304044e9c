// Slice control runs the clearing walk after reset, counts the slice time and
// owns the shared ports of the six level macros. The walk has the macros until it
// ends. After that the level engine's read and write cycles come first, and the
// host and the snapshot port take turns in two-cycle windows (read, then write)
// that open only when the queue is empty and the engine idle, so no engine access
// can fall between the two halves.
module slice_control (
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    clearing,
  output logic [7:0]              clear_address,
  output logic [39:0]             slice_time,

  input  logic                    queue_empty,
  input  logic                    engine_read,
  input  logic                    engine_write,
  input  logic                    engine_row3,
  input  logic [7:0]              engine_channel,
  input  logic [3:0][127:0]       engine_state_data,
  input  logic [127:0]            engine_running_data,

  input  logic                    host_request,
  input  logic [7:0]              host_channel,
  input  logic [5:0]              host_read_mask,
  input  logic [5:0]              host_write_mask,
  input  logic [127:0]            host_write_data,
  output logic                    host_grant,

  input  logic                    snap_request,
  input  logic [7:0]              snap_channel,
  input  logic [3:0][127:0]       snap_write_data,
  output logic                    snap_grant,

  output logic [5:0]              memory_enable,
  output logic [5:0]              memory_write,
  output logic [7:0]              memory_address,
  output logic [5:0][127:0]       memory_write_data
);

  // Macro order in the masks: level state 0 to 3, expected, running
  localparam logic [5:0] ROW3_READ  = 6'b110011;
  localparam logic [5:0] ROW2_READ  = 6'b111100;
  localparam logic [5:0] ROW3_WRITE = 6'b100011;
  localparam logic [5:0] ROW2_WRITE = 6'b101100;
  localparam logic [5:0] SNAP_MASK  = 6'b001111;

  // Clearing walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255)
        clearing <= 1'b0;
    end
  end

  // Slice time
  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_time <= 40'd0;
    else
      slice_time <= slice_time + 40'd1;
  end

  // Side windows
  logic memory_free;
  logic host_writing;
  logic snap_writing;
  logic prefer_snap;

  assign memory_free = !clearing && queue_empty && !engine_read && !engine_write && !host_writing && !snap_writing;
  assign host_grant = memory_free && host_request && (!snap_request || !prefer_snap);
  assign snap_grant = memory_free && snap_request && !host_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_writing <= 1'b0;
      snap_writing <= 1'b0;
      prefer_snap <= 1'b0;
    end else begin
      host_writing <= host_grant;
      snap_writing <= snap_grant;
      if (host_grant)
        prefer_snap <= 1'b1;
      else if (snap_grant)
        prefer_snap <= 1'b0;
    end
  end

  // Macro ports
  logic [5:0] engine_read_mask;
  logic [5:0] engine_write_mask;

  assign engine_read_mask = engine_row3 ? ROW3_READ : ROW2_READ;
  assign engine_write_mask = engine_row3 ? ROW3_WRITE : ROW2_WRITE;

  assign memory_enable = {6{clearing}}
                       | ({6{engine_read}} & engine_read_mask)
                       | ({6{engine_write}} & engine_write_mask)
                       | ({6{host_grant}} & host_read_mask)
                       | ({6{host_writing}} & host_write_mask)
                       | ({6{snap_grant || snap_writing}} & SNAP_MASK);

  assign memory_write = {6{clearing}}
                      | ({6{engine_write}} & engine_write_mask)
                      | ({6{host_writing}} & host_write_mask)
                      | ({6{snap_writing}} & SNAP_MASK);

  always_comb begin
    if (engine_read || engine_write)
      memory_address = engine_channel;
    else if (host_grant || host_writing)
      memory_address = host_channel;
    else if (snap_grant || snap_writing)
      memory_address = snap_channel;
    else
      memory_address = clear_address;
  end

  // Write data: an AND-OR on registered selects keeps the engine's path to one
  // gate level. The walk writes zeros, which is what no select gives.
  for (genvar macro = 0; macro < 3; macro++) begin : g_state_data
    assign memory_write_data[macro] = ({128{engine_write}} & engine_state_data[macro])
                                    | ({128{snap_writing}} & snap_write_data[macro]);
  end

  // The host writes level state 3 for a DM capture and the expected word.
  assign memory_write_data[3] = ({128{engine_write}} & engine_state_data[3])
                              | ({128{host_writing}} & host_write_data)
                              | ({128{snap_writing}} & snap_write_data[3]);

  assign memory_write_data[4] = {128{host_writing}} & host_write_data;
  assign memory_write_data[5] = {128{engine_write}} & engine_running_data;

endmodule
