// Element-beam delay, interpolation and apodization

module txbf_element_beam #(
  parameter int TEMPLATE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_write,
  input  logic [13:0] entry_coarse,
  input  logic [2:0]  entry_fine,
  input  logic [5:0]  entry_weight,
  input  logic [1:0]  word_write,
  input  logic [47:0] template_word,
  input  logic        window_next,
  output logic [13:0] product
);

  localparam int WORDS = TEMPLATE_DEPTH / 4;

  logic               table_clk;
  logic [5:0]         weight;
  logic [WORDS-1:0]   word_clk;
  logic [47:0]        buffer [WORDS];
  logic               counter_clk;
  logic [2:0]         phase;
  logic [13:0]        coarse;
  logic [2:0]         next_phase;
  logic               boundary;
  logic               started;
  logic               segment_load;
  logic               segment_clk;
  logic [2:0]         read_index;
  logic [11:0]        first_sample;
  logic [11:0]        read_sample;
  logic [11:0]        sample_now;
  logic [11:0]        sample_next;
  logic [2:0]         segment_phase;
  logic               segment_started;
  logic signed [12:0] slope;
  logic signed [15:0] slope_step;
  logic signed [11:0] interpolated;
  logic signed [11:0] sample_value;
  logic signed [17:0] weighted;

  // weight
  txbf_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_write),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    weight <= entry_weight;
  end

  // template buffer
  for (genvar half = 0; half < WORDS; half++) begin : g_buffer
    logic [47:0] stored;

    txbf_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_write[half]),
      .scan_en   (scan_en),
      .gated_clk (word_clk[half])
    );

    always_ff @(posedge word_clk[half]) begin
      stored <= template_word;
    end

    assign buffer[half] = stored;
  end

  // delay counter
  // The table entry loads the counter as it stands before sample 0, and the
  // counter then holds until the fire. The phase starts at -F so that it
  // wraps to 0 on every sample t_s + 8k, and the coarse count steps down on
  // every wrap, so that it holds -(k + 1) from sample t_s on.
  txbf_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (table_write || window_next),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  assign next_phase = phase + 3'd1;
  assign boundary = next_phase == 3'd0;

  always_ff @(posedge counter_clk) begin
    if (table_write) begin
      phase <= ~entry_fine;
      coarse <= entry_coarse;
    end else begin
      phase <= next_phase;
      coarse <= boundary ? coarse - 14'd1 : coarse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= window_next && (started || (boundary && coarse == 14'd0));
    end
  end

  // segment register
  assign segment_load = started && phase == 3'd0;
  assign read_index = 3'd0 - coarse[2:0];
  assign first_sample = buffer[0][11:0];
  assign read_sample = buffer[read_index[2]][12 * read_index[1:0] +: 12];

  txbf_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (segment_load),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    sample_now <= segment_started ? sample_next : first_sample;
    sample_next <= read_sample;
  end

  always_ff @(posedge clk) begin
    segment_phase <= phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_started <= 1'b0;
    end else begin
      segment_started <= started;
    end
  end

  // interpolation
  assign slope = 13'(signed'(sample_next)) - 13'(signed'(sample_now));
  assign slope_step = 16'(slope) * signed'({13'd0, segment_phase});
  assign interpolated = signed'(sample_now) + 12'(slope_step >>> 3);

  always_ff @(posedge clk) begin
    sample_value <= segment_started ? interpolated : 12'sd0;
  end

  // apodization
  assign weighted = 18'(sample_value) * signed'({12'd0, weight});
  assign product = 14'(weighted >>> 4);

endmodule
