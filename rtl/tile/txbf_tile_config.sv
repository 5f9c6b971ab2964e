// Tile levels and dwell

module txbf_tile_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             config_write,
  input  logic [73:0]      config_word,
  output logic [4:0][13:0] level,
  output logic [4:0][12:0] level_high,
  output logic [4:0][13:0] level_low,
  output logic [3:0][13:0] threshold,
  output logic [3:0]       threshold_always,
  output logic [3:0]       threshold_never,
  output logic [3:0]       dwell
);

  logic             config_clk;
  logic [4:0][13:0] new_level;
  logic [4:0][12:0] new_high;
  logic [4:0][13:0] new_low;
  logic [3:0][13:0] new_threshold;
  logic [3:0]       new_always;
  logic [3:0]       new_never;

  txbf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // level constants
  for (genvar i = 0; i < 5; i++) begin : g_level
    logic signed [14:0] above_top;
    logic signed [14:0] below_bottom;

    assign new_level[i] = config_word[14 * i +: 14];

    // v - L[i] for v at either end of the range
    assign above_top = 15'sd8191 - 15'(signed'(new_level[i]));
    assign below_bottom = -15'sd8192 - 15'(signed'(new_level[i]));

    assign new_high[i] = above_top > 15'sd8191 ? 13'h1fff : above_top[12:0];
    assign new_low[i] = below_bottom < -15'sd8192 ? 14'h2000 : below_bottom[13:0];
  end

  // compare thresholds
  // Compare i holds when v >= threshold, with the tie rule folded in:
  // ceil(h/2) for h < 0, floor(h/2) + 1 otherwise.
  for (genvar i = 0; i < 4; i++) begin : g_threshold
    logic signed [14:0] pair_sum;
    logic signed [14:0] floor_half;
    logic               round_up;
    logic signed [14:0] half;

    assign pair_sum = 15'(signed'(new_level[i])) + 15'(signed'(new_level[i + 1]));
    assign floor_half = pair_sum >>> 1;
    assign round_up = !pair_sum[14] || pair_sum[0];
    assign half = floor_half + 15'(round_up);

    assign new_threshold[i] = half[13:0];
    assign new_always[i] = half == -15'sd8192;
    assign new_never[i] = half == 15'sd8192;
  end

  // configuration registers
  always_ff @(posedge config_clk) begin
    level <= new_level;
    level_high <= new_high;
    level_low <= new_low;
    threshold <= new_threshold;
    threshold_always <= new_always;
    threshold_never <= new_never;
  end

  // Reset the dwell so that codes are known before the first configuration.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell <= '0;
    end else begin
      dwell <= config_word[73:70];
    end
  end

endmodule
