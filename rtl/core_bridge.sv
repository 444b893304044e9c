// Core end of the register file's request handshake.
// A request is pending while request_toggle differs from answer_toggle. When
// idle we answer SLVERR at once if the core domain is not ready, and otherwise
// pass the request to one slice's host port or to the snapshot read port and
// flip answer_toggle with the reply. Work that was running when a cfg_clk
// reset began is finished, since the slice still answers it, and the reply is
// dropped.
module core_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             core_ready,

  input  logic             request_toggle,
  input  logic             request_snapshot,
  input  logic [1:0]       request_slice,
  input  logic             request_write,
  input  logic [12:0]      request_address,
  input  logic [31:0]      request_wdata,
  input  logic [3:0]       request_wstrb,
  output logic             answer_toggle,
  output logic [31:0]      answer_rdata,
  output logic             answer_error,

  output logic [3:0]       host_req,
  output logic             host_write,
  output logic [12:0]      host_addr,
  output logic [31:0]      host_wdata,
  output logic [3:0]       host_wstrb,
  input  logic [3:0]       host_ack,
  input  logic [3:0][31:0] host_rdata,
  input  logic [3:0]       host_error,

  output logic             snapshot_req,
  output logic [1:0]       snapshot_slice,
  output logic [7:0]       snapshot_channel,
  output logic [2:0]       snapshot_word,
  input  logic             snapshot_ack,
  input  logic [31:0]      snapshot_rdata
);

  logic       busy;
  logic       discard;
  logic       target_snapshot;
  logic [1:0] target_slice;
  logic       accept;
  logic       forward;
  logic       refuse;
  logic       reply;

  // Our answer toggle is forced to zero one cfg_clk edge before the register
  // file clears its request toggle, so a difference is ignored while
  // cfg_rst_n is low.
  assign accept  = ~busy & cfg_rst_n & (request_toggle != answer_toggle);
  assign forward = accept & core_ready;
  assign refuse  = accept & ~core_ready;
  assign reply   = busy & (target_snapshot ? snapshot_ack : host_ack[target_slice]);

  // request tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (forward) begin
      busy <= 1'b1;
    end else if (reply) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (reply) begin
      discard <= 1'b0;
    end else if (busy && !cfg_rst_n) begin
      discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      target_snapshot <= request_snapshot;
      target_slice    <= request_slice;
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n) begin
      answer_toggle <= 1'b0;
    end else if (refuse || (reply && !discard)) begin
      answer_toggle <= ~answer_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse) begin
      answer_rdata <= 32'd0;
      answer_error <= 1'b1;
    end else if (reply && target_snapshot) begin
      answer_rdata <= snapshot_rdata;
      answer_error <= 1'b0;
    end else if (reply) begin
      answer_rdata <= host_rdata[target_slice];
      answer_error <= host_error[target_slice];
    end
  end

  // slice host ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        host_req[s] <= forward & ~request_snapshot & (request_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward && !request_snapshot) begin
      host_write <= request_write;
      host_addr  <= request_address;
      host_wdata <= request_wdata;
      host_wstrb <= request_wstrb;
    end
  end

  // snapshot read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_req <= 1'b0;
    end else begin
      snapshot_req <= forward & request_snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (forward && request_snapshot) begin
      snapshot_slice   <= request_slice;
      snapshot_channel <= request_address[10:3];
      snapshot_word    <= request_address[2:0];
    end
  end

endmodule
