// Lane-prefix XOR parities of the tap word, one stage ahead of the context update.
// The word is folded in groups of four lanes: the register holds each group's
// prefix over the groups below it and the prefixes inside each group, and the
// 32 lane prefixes are rebuilt with one XOR after the register. Registering a
// flat 32-lane prefix lets synthesis turn the network into a long XOR chain.
module bip_fold (
  input  logic             clk,
  input  logic [255:0]     word_data,
  input  logic [4:0]       word_sof_lane,
  output logic [32:1][7:0] prefix_parity,
  output logic [7:0]       sof_old_parity,
  output logic [7:0]       sof_new_parity
);

  // Parities inside each group, in_group[g][j] covering lanes 4g to 4g+j-1
  logic [7:0][4:1][7:0] in_group;

  for (genvar g = 0; g < 8; g++) begin : group
    assign in_group[g][1] = word_data[32*g +: 8];
    assign in_group[g][2] = word_data[32*g +: 8] ^ word_data[32*g+8 +: 8];
    assign in_group[g][3] = in_group[g][2] ^ word_data[32*g+16 +: 8];
    assign in_group[g][4] = in_group[g][2] ^ (word_data[32*g+16 +: 8] ^ word_data[32*g+24 +: 8]);
  end

  // Sklansky prefix over the eight groups, three XOR levels
  logic [3:0][7:0][7:0] groups;

  for (genvar g = 0; g < 8; g++) begin : level_0
    assign groups[0][g] = in_group[g][4];
  end

  for (genvar level = 0; level < 3; level++) begin : sklansky
    for (genvar g = 0; g < 8; g++) begin : node
      if ((g & (1 << level)) != 0) begin : combine
        assign groups[level+1][g] = groups[level][g] ^ groups[level][(g >> level << level) - 1];
      end else begin : pass
        assign groups[level+1][g] = groups[level][g];
      end
    end
  end

  // below_group[g] covers lanes 0 to 4g-1
  logic [8:1][7:0]      below_group;
  logic [7:0][3:1][7:0] inside_group;
  logic [4:0]           sof_lane;

  for (genvar g = 0; g < 8; g++) begin : capture
    always_ff @(posedge clk) begin
      below_group[g+1]  <= groups[3][g];
      inside_group[g]   <= in_group[g][3:1];
    end
  end

  always_ff @(posedge clk) begin
    sof_lane <= word_sof_lane;
  end

  // Lane prefixes, prefix_parity[k] covering lanes 0 to k-1
  for (genvar k = 1; k <= 32; k++) begin : lane
    if (k % 4 == 0) begin : group_edge
      assign prefix_parity[k] = below_group[k / 4];
    end else if (k < 4) begin : first_group
      assign prefix_parity[k] = inside_group[0][k];
    end else begin : within_group
      assign prefix_parity[k] = below_group[k / 4] ^ inside_group[k / 4][k % 4];
    end
  end

  // Frame start word: lanes below the start lane close the old frame, and
  // the new frame's first 14 columns are overhead outside the BIP-8 area
  logic [32:0][7:0] parity;
  logic [5:0]       overhead_end;

  assign parity = {prefix_parity, 8'h00};

  always_comb begin
    if (sof_lane >= 5'd18)
      overhead_end = 6'd32;
    else
      overhead_end = {1'b0, sof_lane} + 6'd14;
    sof_old_parity = parity[sof_lane];
    sof_new_parity = parity[overhead_end] ^ parity[32];
  end

endmodule
