// Reset synchroniser: assertion and release both follow the clock.
// In test mode the pin drives the reset directly, so the tester controls it.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced_n;

  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (synced_n)
  );

  assign rst_n_out = test_mode ? rst_n_in : synced_n;

endmodule
