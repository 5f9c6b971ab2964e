// Beamformer tile

module txbf_tile #(
  parameter int TEMPLATE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [191:0] bus_in_word,
  input  logic [31:0]  bus_in_aux,
  input  logic [2:0]   bus_in_kind,
  input  logic [1:0]   bus_in_pos,
  output logic [191:0] bus_out_word,
  output logic [31:0]  bus_out_aux,
  output logic [2:0]   bus_out_kind,
  output logic [1:0]   bus_out_pos,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  code_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  code_out
);

  logic [15:0]      table_write;
  logic             config_write;
  logic [1:0]       word_write [16];
  logic             origin;
  logic             finish;
  logic [4:0][13:0] level;
  logic [4:0][12:0] level_high;
  logic [4:0][13:0] level_low;
  logic [3:0][13:0] threshold;
  logic [3:0]       threshold_always;
  logic [3:0]       threshold_never;
  logic [3:0]       dwell;
  logic             window_next;
  logic             delay_valid;
  logic             segment_valid;
  logic             interpolate_valid;
  logic             apodize_valid;
  logic             sum_valid;
  logic             fire_first;
  logic [13:0]      product [16];
  logic [35:0]      code_chain;

  // Scan chains are stitched after placement, and the tile has no
  // reset synchronizer for test_mode to bypass.
  assign scan_out = '0;

  // bus stage
  txbf_tile_bus u_bus (
    .clk          (clk),
    .rst_n        (rst_n),
    .bus_in_word  (bus_in_word),
    .bus_in_aux   (bus_in_aux),
    .bus_in_kind  (bus_in_kind),
    .bus_in_pos   (bus_in_pos),
    .bus_out_word (bus_out_word),
    .bus_out_aux  (bus_out_aux),
    .bus_out_kind (bus_out_kind),
    .bus_out_pos  (bus_out_pos),
    .table_write  (table_write),
    .config_write (config_write),
    .word_write   (word_write),
    .origin       (origin),
    .finish       (finish)
  );

  // levels and dwell
  txbf_tile_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .config_write     (config_write),
    .config_word      (bus_out_word[73:0]),
    .level            (level),
    .level_high       (level_high),
    .level_low        (level_low),
    .threshold        (threshold),
    .threshold_always (threshold_always),
    .threshold_never  (threshold_never),
    .dwell            (dwell)
  );

  // fire window through the stages
  assign window_next = origin || (delay_valid && !finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      segment_valid <= 1'b0;
      interpolate_valid <= 1'b0;
      apodize_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      delay_valid <= window_next;
      segment_valid <= delay_valid;
      interpolate_valid <= segment_valid;
      apodize_valid <= interpolate_valid;
      sum_valid <= apodize_valid;
    end
  end

  // Setup keeps a gap between fires, so sample 0 is the only valid sample
  // that follows an invalid one. Its edge into the beam sum clears the
  // quantizers to the state of the fire's origin.
  assign fire_first = apodize_valid && !sum_valid;

  // element-beams
  for (genvar index = 0; index < 16; index++) begin : g_element_beam
    txbf_element_beam #(
      .TEMPLATE_DEPTH (TEMPLATE_DEPTH)
    ) u_element_beam (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .table_write   (table_write[index]),
      .entry_coarse  (bus_out_aux[13:0]),
      .entry_fine    (bus_out_aux[18:16]),
      .entry_weight  (bus_out_aux[29:24]),
      .word_write    (word_write[index]),
      .template_word (bus_out_word[48 * (index % 4) +: 48]),
      .window_next   (window_next),
      .product       (product[index])
    );
  end

  // elements
  for (genvar element = 0; element < 4; element++) begin : g_element
    logic [4:0][14:0] level_offset;
    logic [3:0][14:0] error_threshold;
    logic [13:0]      sum_value;

    txbf_beam_sum u_beam_sum (
      .clk              (clk),
      .product          ({product[4 * element + 3], product[4 * element + 2],
                          product[4 * element + 1], product[4 * element]}),
      .level            (level),
      .threshold        (threshold),
      .threshold_always (threshold_always),
      .threshold_never  (threshold_never),
      .sum_value        (sum_value),
      .level_offset     (level_offset),
      .error_threshold  (error_threshold)
    );

    txbf_quantizer u_quantizer (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (fire_first),
      .sample_valid    (sum_valid),
      .sum_value       (sum_value),
      .level_offset    (level_offset),
      .error_threshold (error_threshold),
      .level_high      (level_high),
      .level_low       (level_low),
      .dwell           (dwell),
      .code            (code_out[3 * element +: 3])
    );
  end

  // code chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_chain <= {12{3'd2}};
    end else begin
      code_chain <= code_in[35:0];
    end
  end

  assign code_out[47:12] = code_chain;

endmodule
