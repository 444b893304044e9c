// Tap word register at the slice's input pins
module tap_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept,
  input  logic         tap_valid,
  input  logic [7:0]   tap_channel,
  input  logic [255:0] tap_data,
  input  logic         tap_sof,
  input  logic [4:0]   tap_sof_lane,
  output logic         word_valid,
  output logic [7:0]   word_channel,
  output logic [255:0] word_data,
  output logic         word_sof,
  output logic [4:0]   word_sof_lane
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= tap_valid & accept;
  end

  // Payload fields are qualified by word_valid downstream, so they carry no reset
  always_ff @(posedge clk) begin
    word_channel  <= tap_channel;
    word_data     <= tap_data;
    word_sof      <= tap_sof;
    word_sof_lane <= tap_sof_lane;
  end

endmodule
