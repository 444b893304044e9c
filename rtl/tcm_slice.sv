// Monitor partition of tcm_bank: 256 channel contexts and seven levels each
module tcm_slice
  import tcm_pkg::*;
#(
  parameter int LEVEL_LANES = 7,  // 4 to 7
  parameter int EVENT_DEPTH = 144
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         tap_valid,
  input  logic [7:0]   tap_channel,
  input  logic [255:0] tap_data,
  input  logic         tap_sof,
  input  logic [4:0]   tap_sof_lane,

  input  logic         host_req,
  input  logic         host_write,
  input  logic [12:0]  host_addr,
  input  logic [31:0]  host_wdata,
  input  logic [3:0]   host_wstrb,
  output logic         host_ack,
  output logic [31:0]  host_rdata,
  output logic         host_error,
  output logic         host_clearing,

  input  logic         snap_req,
  input  logic [7:0]   snap_channel,
  output logic         snap_ack,
  output logic [255:0] snap_rdata,

  output logic         alarm_drop,
  output logic         alarm_defect,
  output logic         alarm_dm,

  // scan_in is read only by the chains that are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Stamps are taken three edges after the tap pins, so subtracting 3 makes the
  // stored DM time the slice time at which the word was on the tap pins.
  localparam int STAMP_DELAY = 3;

  logic        test_enable;
  logic        clearing;
  logic [39:0] slice_time;

  // The context banks have 128 words each and see the walk address modulo 128.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  clear_address;
  /* verilator lint_on UNUSEDSIGNAL */

  assign test_enable = test_mode || scan_en;
  assign host_clearing = clearing;
  assign scan_out = 8'd0;

  // Front end
  logic             front_word_valid;
  logic [7:0]       front_word_channel;
  logic [255:0]     front_word_data;
  logic             front_word_sof;
  logic [4:0]       front_word_sof_lane;
  logic [32:1][7:0] front_prefix_parity;
  logic [7:0]       front_sof_old_parity;
  logic [7:0]       front_sof_new_parity;
  logic             front_position_valid;
  logic [7:0]       front_position_channel;
  logic [8:0]       front_position_word;
  logic [4:0]       front_position_start_lane;
  logic [5:0]       front_position_mfas;
  logic             front_position_compare;
  logic [7:0]       front_position_bip;
  logic [255:0]     front_position_data;
  logic             event_valid;
  row_event_t       event_data;

  tap_input u_tap_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .accept        (!clearing),
    .tap_valid     (tap_valid),
    .tap_channel   (tap_channel),
    .tap_data      (tap_data),
    .tap_sof       (tap_sof),
    .tap_sof_lane  (tap_sof_lane),
    .word_valid    (front_word_valid),
    .word_channel  (front_word_channel),
    .word_data     (front_word_data),
    .word_sof      (front_word_sof),
    .word_sof_lane (front_word_sof_lane)
  );

  bip_fold u_bip_fold (
    .clk            (core_clk),
    .word_data      (front_word_data),
    .word_sof_lane  (front_word_sof_lane),
    .prefix_parity  (front_prefix_parity),
    .sof_old_parity (front_sof_old_parity),
    .sof_new_parity (front_sof_new_parity)
  );

  frame_context u_frame_context (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .clear               (clearing),
    .clear_address       (clear_address[6:0]),
    .word_valid          (front_word_valid),
    .word_channel        (front_word_channel),
    .word_data           (front_word_data),
    .word_sof            (front_word_sof),
    .word_sof_lane       (front_word_sof_lane),
    .prefix_parity       (front_prefix_parity),
    .sof_old_parity      (front_sof_old_parity),
    .sof_new_parity      (front_sof_new_parity),
    .position_valid      (front_position_valid),
    .position_channel    (front_position_channel),
    .position_word       (front_position_word),
    .position_start_lane (front_position_start_lane),
    .position_mfas       (front_position_mfas),
    .position_compare    (front_position_compare),
    .position_bip        (front_position_bip),
    .position_data       (front_position_data)
  );

  overhead_extract u_overhead_extract (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .position_valid      (front_position_valid),
    .position_channel    (front_position_channel),
    .position_word       (front_position_word),
    .position_start_lane (front_position_start_lane),
    .position_mfas       (front_position_mfas),
    .position_compare    (front_position_compare),
    .position_bip        (front_position_bip),
    .position_data       (front_position_data),
    .time_stamp          (slice_time[8:0]),
    .event_valid         (event_valid),
    .event_data          (event_data)
  );

  // Event queue
  row_event_t  head;
  logic        engine_read;
  logic        engine_write;
  logic        queue_empty;
  logic        drop;
  logic [7:0]  drop_channel;
  logic [31:0] drop_count;

  event_queue #(
    .EVENT_DEPTH (EVENT_DEPTH)
  ) u_event_queue (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .event_valid  (event_valid),
    .event_in     (event_data),
    .head         (head),
    .engine_read  (engine_read),
    .engine_write (engine_write),
    .queue_empty  (queue_empty),
    .drop         (drop),
    .drop_channel (drop_channel),
    .drop_count   (drop_count)
  );

  assign alarm_drop = drop;

  // Level engine
  logic [3:0][127:0] state_read;
  logic [127:0]      expected_read;
  logic [127:0]      running_read;
  logic [3:0][127:0] engine_state_data;
  logic [127:0]      engine_running_data;

  level_engine #(
    .LEVEL_LANES (LEVEL_LANES),
    .STAMP_DELAY (STAMP_DELAY)
  ) u_level_engine (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .engine_write  (engine_write),
    .head          (head),
    .slice_time    (slice_time),
    .state_read    (state_read),
    .expected_read (expected_read),
    .running_read  (running_read),
    .state_write   (engine_state_data),
    .running_write (engine_running_data),
    .alarm_defect  (alarm_defect),
    .alarm_dm      (alarm_dm)
  );

  // Host port
  logic         host_request;
  logic [7:0]   host_channel;
  logic [5:0]   host_read_mask;
  logic [5:0]   host_write_mask;
  logic [127:0] host_write_data;
  logic         host_grant;

  host_access u_host_access (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .clearing       (clearing),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_wstrb     (host_wstrb),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .host_error     (host_error),
    .drop_count     (drop_count),
    .memory_request (host_request),
    .memory_channel (host_channel),
    .read_mask      (host_read_mask),
    .write_mask     (host_write_mask),
    .write_data     (host_write_data),
    .memory_grant   (host_grant),
    .state_read     (state_read),
    .expected_read  (expected_read),
    .running_read   (running_read)
  );

  // Snapshot port
  logic              snap_request;
  logic [7:0]        snap_memory_channel;
  logic              snap_grant;
  logic [3:0][127:0] snap_write_data;

  snapshot_port u_snapshot_port (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .clearing       (clearing),
    .snap_req       (snap_req),
    .snap_channel   (snap_channel),
    .snap_ack       (snap_ack),
    .snap_rdata     (snap_rdata),
    .drop           (drop),
    .drop_channel   (drop_channel),
    .memory_request (snap_request),
    .memory_channel (snap_memory_channel),
    .memory_grant   (snap_grant),
    .state_read     (state_read),
    .write_data     (snap_write_data)
  );

  // Walk, time and macro arbitration
  logic [5:0]        memory_enable;
  logic [5:0]        memory_write;
  logic [7:0]        memory_address;
  logic [5:0][127:0] memory_write_data;

  slice_control u_slice_control (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .clearing            (clearing),
    .clear_address       (clear_address),
    .slice_time          (slice_time),
    .queue_empty         (queue_empty),
    .engine_read         (engine_read),
    .engine_write        (engine_write),
    .engine_row3         (head.row3),
    .engine_channel      (head.channel),
    .engine_state_data   (engine_state_data),
    .engine_running_data (engine_running_data),
    .host_request        (host_request),
    .host_channel        (host_channel),
    .host_read_mask      (host_read_mask),
    .host_write_mask     (host_write_mask),
    .host_write_data     (host_write_data),
    .host_grant          (host_grant),
    .snap_request        (snap_request),
    .snap_channel        (snap_memory_channel),
    .snap_write_data     (snap_write_data),
    .snap_grant          (snap_grant),
    .memory_enable       (memory_enable),
    .memory_write        (memory_write),
    .memory_address      (memory_address),
    .memory_write_data   (memory_write_data)
  );

  // Level macros
  sram_level u_level_state0 (
    .clk        (core_clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address),
    .write_data (memory_write_data[0]),
    .read_data  (state_read[0])
  );

  sram_level u_level_state1 (
    .clk        (core_clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address),
    .write_data (memory_write_data[1]),
    .read_data  (state_read[1])
  );

  sram_level u_level_state2 (
    .clk        (core_clk),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address),
    .write_data (memory_write_data[2]),
    .read_data  (state_read[2])
  );

  sram_level u_level_state3 (
    .clk        (core_clk),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .address    (memory_address),
    .write_data (memory_write_data[3]),
    .read_data  (state_read[3])
  );

  sram_level u_expected (
    .clk        (core_clk),
    .enable     (memory_enable[4]),
    .write      (memory_write[4]),
    .address    (memory_address),
    .write_data (memory_write_data[4]),
    .read_data  (expected_read)
  );

  sram_level u_tti_running (
    .clk        (core_clk),
    .enable     (memory_enable[5]),
    .write      (memory_write[5]),
    .address    (memory_address),
    .write_data (memory_write_data[5]),
    .read_data  (running_read)
  );

endmodule
