// Per-channel frame position, BIP-8 and MFAS, kept in two channel-parity banks.
// The word's context is read in the cycle after tap_input and updated in the
// cycle after the read, with the previous cycle's write forwarded for a channel
// that comes back to back. Each context also holds the lane split of the word it
// expects next in one-hot form, so after the read the BIP-8 update is two AND-OR
// lane selects and a few XORs.
module frame_context (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [6:0]       clear_address,
  input  logic             word_valid,
  input  logic [7:0]       word_channel,
  input  logic [255:0]     word_data,
  input  logic             word_sof,
  input  logic [4:0]       word_sof_lane,
  input  logic [32:1][7:0] prefix_parity,
  input  logic [7:0]       sof_old_parity,
  input  logic [7:0]       sof_new_parity,
  output logic             position_valid,
  output logic [7:0]       position_channel,
  output logic [8:0]       position_word,
  output logic [4:0]       position_start_lane,
  output logic [5:0]       position_mfas,
  output logic             position_compare,
  output logic [7:0]       position_bip,
  output logic [255:0]     position_data
);

  localparam logic [8:0] LAST_WORD = 9'd477;

  // Context word. The BIP-8 area of the expected word is the lanes below lane
  // a plus the lanes from lane e up. Lane a is 4*g + start_lane[1:0] for the
  // group g set in low_group, and lane e is 4*g + (start_lane[1:0] + 2) % 4 for
  // the group set in high_group. An empty group means no lanes on that side, and
  // both empty means the whole word. On a frame boundary the low side closes
  // the old frame. frames is 0 until the channel's first frame start.
  typedef struct packed {
    logic [7:0] bip_two_back;  // [63:56]
    logic [7:0] bip_previous;  // [55:48]
    logic [7:0] bip_running;   // [47:40]
    logic [5:0] mfas;          // [39:34]
    logic [7:0] high_group;    // [33:26]
    logic [7:0] low_group;     // [25:18]
    logic [3:0] lane_in_group; // [17:14] one-hot start_lane[1:0]
    logic [2:0] start_group;   // [13:11] start_lane[4:2]
    logic [8:0] word;          // [10:2]
    logic [1:0] frames;        // [1:0]
  } context_t;

  function automatic logic [7:0] one_hot_group(input logic [5:0] lane);
    one_hot_group = lane >= 6'd32 ? 8'd0 : 8'd1 << (lane >> 2);
  endfunction

  // AND-OR select of table[4*g + j] by one-hot group g and one-hot j. The
  // groups are taken first, since the lane bits fan out to every table.
  function automatic logic [7:0] lane_select(
    input logic [31:0][7:0] table_bytes,
    input logic [7:0]       group,
    input logic [3:0]       lane
  );
    logic [3:0][7:0] by_lane;
    by_lane = '0;
    for (int j = 0; j < 4; j++)
      for (int g = 0; g < 8; g++)
        by_lane[j] = by_lane[j] | (table_bytes[4*g+j] & {8{group[g]}});
    lane_select = 8'd0;
    for (int j = 0; j < 4; j++)
      lane_select = lane_select | (by_lane[j] & {8{lane[j]}});
  endfunction

  logic [63:0] read_even;
  logic [63:0] read_odd;
  logic        write_even;
  logic        write_odd;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  // Context banks
  sram_context u_context_even (
    .clk           (clk),
    .read_enable   (word_valid & ~clear & ~word_channel[0]),
    .read_address  (word_channel[7:1]),
    .read_data     (read_even),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data)
  );

  sram_context u_context_odd (
    .clk           (clk),
    .read_enable   (word_valid & ~clear & word_channel[0]),
    .read_address  (word_channel[7:1]),
    .read_data     (read_odd),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Read stage: what a frame start word needs, known before the read
  logic [4:0] sof_mfas_lane;
  logic [5:0] sof_tail_lane;

  always_comb begin
    sof_mfas_lane = word_sof_lane + 5'd6;
    if (word_sof_lane >= 5'd19)
      sof_tail_lane = {1'b0, word_sof_lane} - 6'd18;
    else
      sof_tail_lane = 6'd32;
  end

  logic         update_valid;
  logic [7:0]   update_channel;
  logic [255:0] update_data;
  logic         update_sof;
  logic [4:0]   update_sof_lane;
  logic         update_sof_mfas_here;
  logic [5:0]   update_sof_mfas;
  logic [7:0]   update_sof_high_group;
  logic         select_forward;
  logic         select_even;
  logic         select_odd;
  logic         update_write;
  logic         forward_next;
  context_t     forward_context;
  context_t     next_context;

  // A same-edge read returns the old word, so a channel that follows itself
  // takes the context written at the end of this cycle from forward_context
  assign forward_next = update_write & ~clear & (update_channel == word_channel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      select_forward <= 1'b0;
      select_even    <= 1'b0;
      select_odd     <= 1'b0;
    end else begin
      update_valid   <= word_valid & ~clear;
      select_forward <= forward_next;
      select_even    <= ~forward_next & ~word_channel[0];
      select_odd     <= ~forward_next & word_channel[0];
    end
  end

  always_ff @(posedge clk) begin
    update_channel        <= word_channel;
    update_data           <= word_data;
    update_sof            <= word_sof;
    update_sof_lane       <= word_sof_lane;
    update_sof_mfas_here  <= word_sof_lane <= 5'd25;
    update_sof_mfas       <= word_data[8*sof_mfas_lane +: 6];
    update_sof_high_group <= one_hot_group(sof_tail_lane);
  end

  // Update stage: context select
  context_t current;
  logic     started;

  assign current = ({64{select_forward}} & forward_context)
                 | ({64{select_even}} & read_even)
                 | ({64{select_odd}} & read_odd);

  assign started      = |current.frames;
  assign update_write = update_valid & (update_sof | started);

  // Lane tables: parities below and from each lane, and the MFAS byte
  // (column 7) seen from the lane of column 1 or from the lane of column 15
  logic [31:0][7:0] below_lane;
  logic [31:0][7:0] from_lane;
  logic [31:0][7:0] mfas_from_start;
  logic [31:0][7:0] mfas_from_tail;
  logic [7:0]       word_parity;

  always_comb begin
    word_parity = prefix_parity[32];
    below_lane[0] = 8'd0;
    for (int lane = 1; lane < 32; lane++)
      below_lane[lane] = prefix_parity[lane];
    for (int lane = 0; lane < 32; lane++) begin
      from_lane[lane]       = below_lane[lane] ^ word_parity;
      mfas_from_start[lane] = {2'b00, update_data[8*((lane + 6) % 32) +: 6]};
      mfas_from_tail[lane]  = {2'b00, update_data[8*((lane + 24) % 32) +: 6]};
    end
  end

  // BIP-8 spans of this word
  logic [3:0] high_lane_in_group;
  logic [7:0] low_parity;
  logic [7:0] high_parity;
  logic       whole_word;
  logic       boundary;

  always_comb begin
    high_lane_in_group = {current.lane_in_group[1:0], current.lane_in_group[3:2]};
    whole_word         = ~|current.low_group & ~|current.high_group;
    if (update_sof) begin
      boundary    = 1'b1;
      low_parity  = sof_old_parity;
      high_parity = sof_new_parity;
    end else begin
      boundary    = current.word == 9'd0;
      low_parity  = lane_select(below_lane, current.low_group, current.lane_in_group);
      high_parity = lane_select(from_lane, current.high_group, high_lane_in_group);
    end
  end

  // Lane split of the next word, from where this word sits in the frame.
  // Rows 1 and 3 start at the frame's start lane, rows 2 and 4 sixteen lanes
  // on. A row's 14 overhead columns run into the next word from lane 19 up.
  logic [4:0] start_lane;
  logic [8:0] odd_row_shift;
  logic       next_starts_even_row;
  logic       next_starts_odd_row;
  logic       next_continues_even_row;
  logic       next_continues_odd_row;
  logic [4:0] next_row_lane;
  logic [5:0] next_low_lane;
  logic [5:0] next_high_lane;

  always_comb begin
    start_lane[4:2] = current.start_group;
    start_lane[1]   = current.lane_in_group[2] | current.lane_in_group[3];
    start_lane[0]   = current.lane_in_group[1] | current.lane_in_group[3];
    odd_row_shift   = {8'd0, start_lane[4]};

    next_starts_even_row    = current.word == LAST_WORD
                            | current.word == 9'd238;
    next_starts_odd_row     = current.word == 9'd118 + odd_row_shift
                            | current.word == 9'd357 + odd_row_shift;
    next_continues_even_row = current.word == 9'd0
                            | current.word == 9'd239;
    next_continues_odd_row  = current.word == 9'd119 + odd_row_shift
                            | current.word == 9'd358 + odd_row_shift;

    if (next_starts_odd_row | next_continues_odd_row)
      next_row_lane = start_lane ^ 5'd16;
    else
      next_row_lane = start_lane;

    if (next_starts_even_row | next_starts_odd_row)
      next_low_lane = {1'b0, next_row_lane};
    else
      next_low_lane = 6'd32;

    if ((next_starts_even_row | next_starts_odd_row) & next_row_lane < 5'd18)
      next_high_lane = {1'b0, next_row_lane} + 6'd14;
    else if ((next_continues_even_row | next_continues_odd_row) & next_row_lane >= 5'd19)
      next_high_lane = {1'b0, next_row_lane} - 6'd18;
    else
      next_high_lane = 6'd32;
  end

  // MFAS is row 1 column 7: six lanes after the frame's first byte, or in
  // word 1 for start lanes 26 and up, eight lanes before the BIP-8 area resumes.
  // Both lane selects reuse the one-hot groups of the BIP-8 spans.
  logic       mfas_in_start;
  logic       mfas_in_tail;
  logic [5:0] mfas_byte;

  always_comb begin
    mfas_in_start = current.word == 9'd0 & start_lane <= 5'd25;
    mfas_in_tail  = current.word == 9'd1 & start_lane >= 5'd26;
    if (mfas_in_start)
      mfas_byte = 6'(lane_select(mfas_from_start, current.low_group, current.lane_in_group));
    else
      mfas_byte = 6'(lane_select(mfas_from_tail, current.high_group, high_lane_in_group));
  end

  // Next context
  always_comb begin
    next_context = current;

    if (boundary) begin
      next_context.bip_two_back = current.bip_previous;
      next_context.bip_previous = current.bip_running ^ low_parity;
      next_context.bip_running  = high_parity;
      if (current.frames != 2'd3)
        next_context.frames = current.frames + 2'd1;
    end else if (whole_word) begin
      next_context.bip_running = current.bip_running ^ word_parity;
    end else begin
      next_context.bip_running = current.bip_running ^ low_parity ^ high_parity;
    end

    if (update_sof) begin
      next_context.word          = 9'd1;
      next_context.start_group   = update_sof_lane[4:2];
      next_context.lane_in_group = 4'd1 << update_sof_lane[1:0];
      next_context.low_group     = 8'd0;
      next_context.high_group    = update_sof_high_group;
      if (update_sof_mfas_here)
        next_context.mfas = update_sof_mfas;
    end else begin
      if (current.word == LAST_WORD)
        next_context.word = 9'd0;
      else
        next_context.word = current.word + 9'd1;
      next_context.low_group  = one_hot_group(next_low_lane);
      next_context.high_group = one_hot_group(next_high_lane);
      if (mfas_in_start | mfas_in_tail)
        next_context.mfas = mfas_byte;
    end
  end

  // Write back, or clear both banks during the walk
  always_comb begin
    write_even    = clear | (update_write & ~update_channel[0]);
    write_odd     = clear | (update_write & update_channel[0]);
    write_address = clear ? clear_address : update_channel[7:1];
    write_data    = clear ? 64'd0 : next_context;
  end

  always_ff @(posedge clk) begin
    forward_context <= next_context;
  end

  // Position of the word for the extractor
  always_ff @(posedge clk) begin
    if (!rst_n)
      position_valid <= 1'b0;
    else
      position_valid <= update_write & ~clear;
  end

  always_ff @(posedge clk) begin
    position_channel    <= update_channel;
    position_word       <= update_sof ? 9'd0 : current.word;
    position_start_lane <= update_sof ? update_sof_lane : start_lane;
    position_mfas       <= next_context.mfas;
    position_compare    <= next_context.frames == 2'd3;
    position_bip        <= next_context.bip_two_back;
    position_data       <= update_data;
  end

endmodule
