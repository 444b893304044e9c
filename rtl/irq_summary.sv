// Interrupt causes from the core domain, IRQ_STATUS, IRQ_MASK and irq.
// Every cause pulse sets a pending bit in the core domain. A pending bit is
// sent by flipping its request toggle once the previous flip has been seen
// on the cfg_clk side, so a pulse that comes after a send gets a send of its
// own. On the cfg_clk side an arriving flip sets the IRQ_STATUS bit, and a set
// wins over a write of 1 to clear it in the same cycle.
module irq_summary (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [13:0] cause_pulse,

  input  logic [13:0] status_clear,
  input  logic        mask_write,
  input  logic [13:0] mask_value,
  output logic [13:0] irq_status,
  output logic [13:0] irq_mask,
  output logic        irq,
  output logic        second_moved
);

  localparam int SECOND_MOVED_CAUSE = 12;

  logic [13:0] pending;
  logic [13:0] request;
  logic [13:0] seen;
  logic [13:0] send;
  logic [13:0] arrive;

  // core_clk end, held cleared while either domain is in reset
  assign send = pending & ~(request ^ seen);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !cfg_rst_n) begin
      pending <= '0;
      request <= '0;
    end else begin
      pending <= (pending & ~send) | cause_pulse;
      request <= request ^ send;
    end
  end

  // cfg_clk end
  assign arrive = (request ^ seen) & {14{core_rst_n}};

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !core_rst_n) begin
      seen <= '0;
    end else begin
      seen <= request;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | arrive;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq_mask <= '0;
    end else if (mask_write) begin
      irq_mask <= mask_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_mask);
    end
  end

  // Registered so that SECOND_COUNT's carry chain is not on the 1 ns path
  // from core_clk.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      second_moved <= 1'b0;
    end else begin
      second_moved <= arrive[SECOND_MOVED_CAUSE];
    end
  end

endmodule
