// Through bus of the framer-to-fabric path, three fabric_clk stages west to east
module through_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [639:0] bus_in,
  output logic [639:0] bus_out
);

  logic [639:0] stage_west;
  logic [639:0] stage_middle;
  logic [639:0] stage_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_west   <= '0;
      stage_middle <= '0;
      stage_east   <= '0;
    end else begin
      stage_west   <= bus_in;
      stage_middle <= stage_west;
      stage_east   <= stage_middle;
    end
  end

  assign bus_out = stage_east;

endmodule
