// Element beam sum

module txbf_beam_sum (
  input  logic             clk,
  input  logic [3:0][13:0] product,
  input  logic [4:0][13:0] level,
  input  logic [3:0][13:0] threshold,
  input  logic [3:0]       threshold_always,
  input  logic [3:0]       threshold_never,
  output logic [13:0]      sum_value,
  output logic [4:0][14:0] level_offset,
  output logic [3:0][14:0] error_threshold
);

  logic [1:0][14:0]        pair_sum;
  logic signed [15:0]      total;
  logic                    total_high;
  logic                    total_low;
  logic signed [13:0]      value;
  logic [4:0][14:0]        new_offset;
  logic [3:0][14:0]        new_threshold;

  // Add the beams in pairs in the apodization stage, to shorten the
  // beam sum stage ahead of the level and threshold differences.
  always_ff @(posedge clk) begin
    pair_sum[0] <= 15'(signed'(product[0])) + 15'(signed'(product[1]));
    pair_sum[1] <= 15'(signed'(product[2])) + 15'(signed'(product[3]));
  end

  // saturated sum
  assign total = 16'(signed'(pair_sum[0])) + 16'(signed'(pair_sum[1]));
  assign total_high = !total[15] && total[14:13] != 2'b00;
  assign total_low = total[15] && total[14:13] != 2'b11;
  assign value = total_high ? 14'sh1fff : total_low ? 14'sh2000 : total[13:0];

  // distance to each level
  for (genvar i = 0; i < 5; i++) begin : g_offset
    assign new_offset[i] = 15'(value) - 15'(signed'(level[i]));
  end

  // Compare i holds when e >= threshold - x. A threshold past either end
  // of the range gives a constant result, whatever v saturates to.
  for (genvar i = 0; i < 4; i++) begin : g_threshold
    assign new_threshold[i] = threshold_always[i] ? 15'h4000
                            : threshold_never[i] ? 15'h3fff
                            : 15'(signed'(threshold[i])) - 15'(value);
  end

  always_ff @(posedge clk) begin
    sum_value <= value;
    level_offset <= new_offset;
    error_threshold <= new_threshold;
  end

endmodule
