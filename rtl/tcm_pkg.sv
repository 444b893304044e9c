// Shared sizes and the row event passed from the extractor to the level engine
package tcm_pkg;

  localparam int CHANNELS      = 256;
  localparam int LANES         = 32;
  localparam int LEVELS        = 7;
  localparam int COUNTER_BITS  = 18;
  localparam int STAMP_BITS    = 9;
  localparam int TIME_BITS     = 40;
  localparam int FRAME_COLUMNS = 3824;

  // One level's bytes of a row event. In row 2, slot 3 carries the PM&TCM
  // byte in tti, with tti_valid as its valid bit; its other fields are unused.
  typedef struct packed {
    logic       tti_valid;
    logic [7:0] tti;
    logic       bip_valid;
    logic       near_error;
    logic       status_valid;
    logic       far_error;
    logic       biae;
    logic       bdi;
    logic [2:0] stat;
  } event_slot_t;

  // Row 3 slots: PM, TCM1, TCM2, TCM3. Row 2 slots: TCM4, TCM5, TCM6, PM&TCM.
  typedef struct packed {
    logic [7:0]            channel;
    logic                  row3;
    logic [5:0]            tti_index;
    logic [STAMP_BITS-1:0] stamp;
    event_slot_t [3:0]     slot;
  } row_event_t;

endpackage
