// Once-a-second move of the slice counters into the snapshot SRAMs.
// A second_tick that finds the engine idle and the core domain ready starts
// one walk per slice, each reading and clearing channels 0 to 255 over its
// snapshot port and writing every answer, with bit 252 set, into that slice's
// SRAM. After a core reset the four SRAMs are first cleared by a walk of
// their own. Host reads of word 0 take an SRAM cycle that the engine leaves
// free and load the snapshot holding register, which words 1 to 7 then read.
module second_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              second_tick,
  input  logic [3:0]        host_clearing,

  output logic [3:0]        snap_req,
  output logic [3:0][7:0]   snap_channel,
  input  logic [3:0]        snap_ack,
  input  logic [3:0][255:0] snap_rdata,

  output logic [3:0]        sram_enable,
  output logic [3:0]        sram_write,
  output logic [3:0][7:0]   sram_address,
  output logic [3:0][255:0] sram_write_data,
  input  logic [3:0][255:0] sram_read_data,

  input  logic              read_req,
  input  logic [1:0]        read_slice,
  input  logic [7:0]        read_channel,
  input  logic [2:0]        read_word,
  output logic              read_ack,
  output logic [31:0]       read_data,

  output logic              core_ready,
  output logic              second_busy,
  output logic              snapshot_valid,
  output logic              cause_moved,
  output logic              cause_missed
);

  localparam int VALID_BIT = 252;

  // clearing walk after reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (clear_address == 8'd255) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~clearing & ~(|host_clearing);
    end
  end

  // tick
  logic tick;
  logic busy;
  logic start;
  logic finish;
  logic [3:0] walk_done;
  logic [3:0] write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= second_tick;
    end
  end

  assign start  = tick & ~busy & core_ready;
  assign finish = busy & (&walk_done) & ~(|write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause_moved    <= 1'b0;
      cause_missed   <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      cause_moved    <= finish;
      cause_missed   <= tick & (busy | ~core_ready);
      snapshot_valid <= snapshot_valid | finish;
    end
  end

  assign second_busy = busy;

  // host read of one snapshot word
  logic       read_pending;
  logic [1:0] read_slice_held;
  logic [7:0] read_channel_held;
  logic [2:0] read_word_held;
  logic [3:0] read_grant;
  logic       holding_load;

  always_ff @(posedge clk) begin
    if (read_req) begin
      read_slice_held   <= read_slice;
      read_channel_held <= read_channel;
      read_word_held    <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_req && read_word == 3'd0) begin
      read_pending <= 1'b1;
    end else if (|read_grant) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_load <= 1'b0;
      read_ack     <= 1'b0;
    end else begin
      holding_load <= |read_grant;
      read_ack     <= holding_load | (read_req & (read_word != 3'd0));
    end
  end

  // snapshot holding register
  logic         holding_clk;
  logic [255:0] holding;

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!rst_n) begin
      holding <= '0;
    end else begin
      holding <= sram_read_data[read_slice_held];
    end
  end

  assign read_data = holding[32*read_word_held +: 32];

  // per-slice walk and SRAM port
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [7:0]   walk_channel;
    logic         answer;
    logic         last;
    logic [7:0]   write_address;
    logic         write_clk;
    logic [255:0] write_data;

    assign answer = snap_ack[s] & busy & ~walk_done[s];
    assign last   = walk_channel == 8'd255;

    always_ff @(posedge clk) begin
      if (start) begin
        walk_channel <= 8'd0;
      end else if (answer && !last) begin
        walk_channel <= walk_channel + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk_done[s] <= 1'b1;
      end else if (start) begin
        walk_done[s] <= 1'b0;
      end else if (answer && last) begin
        walk_done[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snap_req[s]    <= 1'b0;
        write_valid[s] <= 1'b0;
      end else begin
        snap_req[s]    <= start | (answer & ~last);
        write_valid[s] <= answer;
      end
    end

    always_ff @(posedge clk) begin
      if (answer) begin
        write_address <= walk_channel;
      end
    end

    // The write data is cleared by reset and stays zero until the first
    // answer, so the clearing walk writes it unchanged.
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (answer | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        write_data <= '0;
      end else begin
        write_data <= snap_rdata[s] | (256'd1 << VALID_BIT);
      end
    end

    assign snap_channel[s] = walk_channel;

    // engine first, host reads in the free cycles
    assign read_grant[s]      = read_pending & (read_slice_held == 2'(s)) & ~write_valid[s] & ~clearing;
    assign sram_enable[s]     = clearing | write_valid[s] | read_grant[s];
    assign sram_write[s]      = clearing | write_valid[s];
    assign sram_address[s]    = clearing ? clear_address : (write_valid[s] ? write_address : read_channel_held);
    assign sram_write_data[s] = write_data;
  end

endmodule
