// Two register stages of one tap bus, the first in the spine and the second beside the slice pins
module tap_retime (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_channel,
  input  logic [255:0] in_data,
  input  logic         in_sof,
  input  logic [4:0]   in_sof_lane,
  output logic         out_valid,
  output logic [7:0]   out_channel,
  output logic [255:0] out_data,
  output logic         out_sof,
  output logic [4:0]   out_sof_lane
);

  logic         stage_spine_valid;
  logic [7:0]   stage_spine_channel;
  logic [255:0] stage_spine_data;
  logic         stage_spine_sof;
  logic [4:0]   stage_spine_sof_lane;

  logic         stage_slice_valid;
  logic [7:0]   stage_slice_channel;
  logic [255:0] stage_slice_data;
  logic         stage_slice_sof;
  logic [4:0]   stage_slice_sof_lane;

  // Only the valid bits are reset. The slice ignores the rest of a word
  // without valid, so the wide payload needs no reset gating.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_spine_valid <= 1'b0;
      stage_slice_valid <= 1'b0;
    end else begin
      stage_spine_valid <= in_valid;
      stage_slice_valid <= stage_spine_valid;
    end
  end

  // spine stage
  always_ff @(posedge clk) begin
    stage_spine_channel  <= in_channel;
    stage_spine_data     <= in_data;
    stage_spine_sof      <= in_sof;
    stage_spine_sof_lane <= in_sof_lane;
  end

  // slice stage
  always_ff @(posedge clk) begin
    stage_slice_channel  <= stage_spine_channel;
    stage_slice_data     <= stage_spine_data;
    stage_slice_sof      <= stage_spine_sof;
    stage_slice_sof_lane <= stage_spine_sof_lane;
  end

  assign out_valid    = stage_slice_valid;
  assign out_channel  = stage_slice_channel;
  assign out_data     = stage_slice_data;
  assign out_sof      = stage_slice_sof;
  assign out_sof_lane = stage_slice_sof_lane;

endmodule
