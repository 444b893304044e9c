// Defect bits of one level, decoded from its accepted values and dTIM state
module level_defects (
  input  logic       monitored,
  input  logic       is_tcm,
  input  logic       stat_known,
  input  logic [2:0] stat_accepted,
  input  logic       bdi_accepted,
  input  logic       biae_accepted,
  input  logic [1:0] tim_state,
  output logic [6:0] defects
);

  assign defects[0] = monitored && stat_known && (stat_accepted == 3'b111);
  assign defects[1] = monitored && stat_known && (stat_accepted == 3'b110);
  assign defects[2] = monitored && stat_known && (stat_accepted == 3'b101);
  assign defects[3] = monitored && is_tcm && stat_known && (stat_accepted == 3'b000);
  assign defects[4] = monitored && bdi_accepted;
  assign defects[5] = monitored && is_tcm && biae_accepted;
  assign defects[6] = monitored && (tim_state == 2'd3);

endmodule
