// Through bus of the framer-to-fabric path, three fabric_clk stages west to east
module through_bus (
  input  logic         clk,
  input  logic         west_rst_n,
  input  logic         middle_rst_n,
  input  logic         east_rst_n,
  input  logic [639:0] bus_in,
  output logic [639:0] bus_out
);

  logic [639:0] stage_west;
  logic [639:0] stage_middle;
  logic [639:0] stage_east;

  // each column has its own copy of the reset
  always_ff @(posedge clk) begin
    if (!west_rst_n)
      stage_west <= '0;
    else
      stage_west <= bus_in;
  end

  always_ff @(posedge clk) begin
    if (!middle_rst_n)
      stage_middle <= '0;
    else
      stage_middle <= stage_west;
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n)
      stage_east <= '0;
    else
      stage_east <= stage_middle;
  end

  assign bus_out = stage_east;

endmodule
