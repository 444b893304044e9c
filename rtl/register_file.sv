// Block registers and the cfg_clk end of the request handshake to the core domain.
// Register accesses complete in the cycle after they start. A slice window
// access or a snapshot read flips request_toggle and waits until the core
// bridge returns the same value on answer_toggle. The request fields come
// straight from the slave's captured access, which holds until the response.
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [18:2] access_address,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  output logic        request_toggle,
  output logic        request_snapshot,
  output logic [1:0]  request_slice,
  output logic        request_write,
  output logic [12:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        answer_toggle,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error,

  input  logic        core_ready,
  input  logic        second_busy,
  input  logic        snapshot_valid,

  input  logic [13:0] irq_status,
  input  logic [13:0] irq_mask,
  output logic [13:0] status_clear,
  output logic        mask_write,
  output logic [13:0] mask_value,
  input  logic        second_moved
);

  localparam logic [31:0] BLOCK_ID = 32'h5443_4D42;

  localparam logic [5:0] ID_INDEX           = 6'h00;
  localparam logic [5:0] STATUS_INDEX       = 6'h01;
  localparam logic [5:0] IRQ_STATUS_INDEX   = 6'h04;
  localparam logic [5:0] IRQ_MASK_INDEX     = 6'h05;
  localparam logic [5:0] SECOND_COUNT_INDEX = 6'h06;

  // address decode
  logic       register_region;
  logic       slice_region;
  logic       snapshot_region;
  logic       core_region;
  logic [5:0] register_index;

  assign register_region = access_address[18:8] == 11'd0;
  assign slice_region    = access_address[18:17] == 2'b01;
  assign snapshot_region = access_address[18:15] == 4'b1000;
  assign core_region     = slice_region | (snapshot_region & ~access_write);
  assign register_index  = access_address[7:2];

  // block registers
  logic [31:0] second_count;
  logic [31:0] register_rdata;
  logic        register_error;
  logic [13:0] strobe_bits;

  always_comb begin
    register_rdata = 32'd0;
    register_error = 1'b0;
    case (register_index)
      ID_INDEX: begin
        register_rdata = BLOCK_ID;
        register_error = access_write;
      end
      STATUS_INDEX: begin
        register_rdata = {29'd0, snapshot_valid, second_busy, core_ready};
        register_error = access_write;
      end
      IRQ_STATUS_INDEX: begin
        register_rdata = {18'd0, irq_status};
      end
      IRQ_MASK_INDEX: begin
        register_rdata = {18'd0, irq_mask};
      end
      SECOND_COUNT_INDEX: begin
        register_rdata = second_count;
        register_error = access_write;
      end
      default: begin
        register_error = 1'b1;
      end
    endcase
  end

  assign strobe_bits = {{6{access_wstrb[1]}}, {8{access_wstrb[0]}}};

  logic register_write;

  assign register_write = access_start & register_region & access_write;
  assign status_clear   = (register_write && register_index == IRQ_STATUS_INDEX) ? access_wdata[13:0] & strobe_bits : 14'd0;
  assign mask_write     = register_write && register_index == IRQ_MASK_INDEX;
  assign mask_value     = (irq_mask & ~strobe_bits) | (access_wdata[13:0] & strobe_bits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_count <= 32'd0;
    end else if (second_moved) begin
      second_count <= second_count + 32'd1;
    end
  end

  // request fields for the core bridge
  assign request_snapshot = access_address[18];
  assign request_slice    = access_address[18] ? access_address[14:13] : access_address[16:15];
  assign request_address  = access_address[18] ? {2'b00, access_address[12:2]} : access_address[14:2];
  assign request_write    = access_write;
  assign request_wdata    = access_wdata;
  assign request_wstrb    = access_wstrb;

  // core handshake
  logic waiting;
  logic answered;

  assign answered = waiting & (answer_toggle == request_toggle);

  // A request is never raised while the core domain is in reset, and the
  // toggle is held at zero then, as the bridge holds its answer toggle.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (access_start && core_region) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (!core_rst_n || answered) begin
      waiting <= 1'b0;
    end else if (access_start && core_region) begin
      waiting <= 1'b1;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_start & ~core_region) | (access_start & ~core_rst_n) | (waiting & ~core_rst_n) | answered;
    end
  end

  // A core reset seen while waiting wins over an answer in the same cycle,
  // because the held-cleared answer toggle can look like a reply.
  always_ff @(posedge clk) begin
    if (access_start && register_region) begin
      access_rdata <= register_rdata;
      access_error <= register_error;
    end else if (access_start) begin
      access_rdata <= 32'd0;
      access_error <= 1'b1;
    end else if (waiting && !core_rst_n) begin
      access_rdata <= 32'd0;
      access_error <= 1'b1;
    end else if (answered) begin
      access_rdata <= answer_rdata;
      access_error <= answer_error;
    end
  end

endmodule
