// AXI4-Lite slave, one access at a time.
// A write is taken once address and data are both valid, and it goes ahead of
// a read that waits in the same cycle. Every ready is registered, so an access
// is taken on the second edge after its valid is seen. The access is then
// handed to the register file, and the response carries its data and error.
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // byte address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        access_start,
  output logic        access_write,
  output logic [18:2] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_READY,
    READ_READY,
    EXECUTE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  logic write_taken;
  logic read_taken;

  assign write_taken = axi_awready & axi_awvalid & axi_wvalid;
  assign read_taken  = axi_arready & axi_arvalid;

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            state <= WRITE_READY;
          end else if (axi_arvalid) begin
            state <= READ_READY;
          end
        end
        WRITE_READY: begin
          if (write_taken) begin
            state <= EXECUTE;
          end else begin
            state <= IDLE;
          end
        end
        READ_READY: begin
          if (read_taken) begin
            state <= EXECUTE;
          end else begin
            state <= IDLE;
          end
        end
        EXECUTE: begin
          if (access_done && access_write) begin
            state <= WRITE_RESPONSE;
          end else if (access_done) begin
            state <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address channel handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= (state == IDLE) & axi_awvalid & axi_wvalid;
      axi_wready  <= (state == IDLE) & axi_awvalid & axi_wvalid;
      axi_arready <= (state == IDLE) & ~(axi_awvalid & axi_wvalid) & axi_arvalid;
    end
  end

  // captured access
  always_ff @(posedge clk) begin
    if (write_taken) begin
      access_write   <= 1'b1;
      access_address <= axi_awaddr[18:2];
      access_wdata   <= axi_wdata;
      access_wstrb   <= axi_wstrb;
    end else if (read_taken) begin
      access_write   <= 1'b0;
      access_address <= axi_araddr[18:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_start <= 1'b0;
    end else begin
      access_start <= write_taken | read_taken;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESP_OKAY;
    end else if (state == EXECUTE && access_done && access_write) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= access_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // read response, data forced to zero on SLVERR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= RESP_OKAY;
      axi_rdata  <= '0;
    end else if (state == EXECUTE && access_done && !access_write) begin
      axi_rvalid <= 1'b1;
      axi_rresp  <= access_error ? RESP_SLVERR : RESP_OKAY;
      axi_rdata  <= access_error ? 32'd0 : access_rdata;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
